Interface
=========

Heliodor-NOC is one network row of the 64-tile inference processor. The block ``noc_row`` holds eight ``router`` partitions in a row, west to east, and the shared row logic at its west end. Every figure and rule that you need to verify the block from its pins is given on this page. The internal structure is described in the specification.

Conventions
-----------

Every signal is active high unless its name ends in ``_n``. Every port of the core domain is sampled and driven on the rising edge of ``clk``, and every APB port on the rising edge of ``pclk``. ``VC_COUNT`` is 4, so a VC number is two bits wide (``VC_W`` = 2). A flit is 128 bits wide.

Port numbers are used for the five directions of a router wherever an index is needed (events, bitmap branch masks).

======  =========  ==================================================
number  direction  neighbour
======  =========  ==================================================
0       local      the tile above the router
1       north      the router of row ``row_id`` - 1, across the tile row
2       south      the router of row ``row_id`` + 1
3       west       router ``coord_x`` - 1, or the west edge agent
4       east       router ``coord_x`` + 1, or the east edge agent
======  =========  ==================================================

Row 0 is the northernmost row and column 0 the westernmost column. Tile (column ``c``, row ``r``) has bitmap bit ``8 * r + c``.

Links
-----

Every direction has one input link and one output link. A link carries flits from the sender and credits back from the receiver.

=====================  =========  ========  ===========================================================
signal (suffix)        width      from      meaning
=====================  =========  ========  ===========================================================
``valid``              1          sender    a flit is on the link in this cycle
``flit``               128        sender    the flit
``vc``                 ``VC_W``   sender    the virtual channel that the flit travels on
``head``               1          sender    first flit of a packet
``tail``               1          sender    last flit of a packet (a one-flit packet has both)
``credit_valid``       1          receiver  one buffer entry of VC ``credit_vc`` was freed
``credit_vc``          ``VC_W``   receiver  the VC that the credit belongs to
=====================  =========  ========  ===========================================================

``flit``, ``vc``, ``head`` and ``tail`` are don't-care while ``valid`` is low, and ``credit_vc`` while ``credit_valid`` is low. A router's output link holds ``flit`` at the last flit sent while ``valid`` is low, so an idle link does not toggle its data. After a reset, ``flit`` is unknown until the first flit is sent. An input link's credit return is an output of the receiving block: ``local_in_credit_valid`` is driven by the router, ``local_out_credit_valid`` is driven into it.

Packets
~~~~~~~

A packet is one to five flits: a head flit and up to four data flits, which carry 64 bytes of payload. The packet's flits travel in order on one VC of each link and may be interleaved with flits of other VCs. A sender must not start a packet on a VC before the previous packet on that VC has sent its tail, and must not send more than five flits in a packet, because the VC allocator reserves exactly five entries.

The head flit holds the destination.

===========  ==================================================================================
head bits    meaning
===========  ==================================================================================
63:0         destination bitmap, one bit for each tile (bit ``8 * row + column``)
71:64        west agent bits, bit 64 + ``r`` for the west edge agent of row ``r``
79:72        east agent bits, bit 72 + ``r`` for the east edge agent of row ``r``
127:80       carried unchanged
===========  ==================================================================================

Bits 79:0 are the packet's destination bits. Data flits are carried unchanged. A router changes only bits 79:0 of a head replica.

Once a sender has sent a head, it must send the rest of that packet as its credits allow, without waiting for any other transfer. A tile or edge agent must accept flits of at least one class without waiting to send anything, and a class-1 packet must never wait for a class-0 packet to be accepted. These rules keep the network free of deadlock, as the specification shows.

Credits
~~~~~~~

Every input VC owns 16 entries of its port's 64-entry buffer. A sender holds one credit counter per downstream VC, which starts at zero after reset and may send a flit on a VC only while that counter is above zero. The receiver returns one credit for every entry that it frees, at most one credit per cycle on a link.

After its reset ends, an input port waits ``SETTLE_CYCLES`` = 16 cycles and then owes its sender the whole allowance of 16 credits on every VC. Taking cycle 0 as the first cycle in which the router's ``rst_n`` is high, the first of these credits is on ``credit_valid`` in cycle 17, which is 27 cycles after the cycle in which the block's ``rst_n`` rises. The rest follow one per cycle, on VC 0, 1, 2, 3, 0 and so on. Owed credits of all VCs are returned one per cycle, in rotation over the VCs that are owed, so the start-up credits and the credits of freed entries never collide. Until a VC has returned its first credit after reset, every flit that arrives on that VC is discarded and frees nothing. A flit that arrives in the cycle in which its VC's first credit is on the ``credit_valid`` pin is accepted.

A link partner must enter reset and leave reset no more than 12 cycles apart from the port that receives from it, so that it counts every start-up credit and sends nothing into a port that is still in reset. Every link partner of the row takes the same chip reset, which meets this rule. A flit that is on a link while either end is in reset is lost.

Routing
-------

A router at column ``x`` = ``coord_x`` and row ``y`` = ``coord_y`` splits the head's destination bits into up to five branches, by dimension order (west or east first, then north or south, then the tile or edge agent). Below, ``W[r]`` is head bit 64 + ``r`` and ``E[r]`` is head bit 72 + ``r``.

=========  ===========================================================================================================
branch     destination bits that it takes
=========  ===========================================================================================================
west       tile bits with column < ``x``, every ``W`` bit at ``x`` > 0, and only ``W[y]`` at ``x`` = 0
east       tile bits with column > ``x``, every ``E`` bit at ``x`` < 7, and only ``E[y]`` at ``x`` = 7
north      tile bits with column = ``x`` and row < ``y``, and ``W[r]`` (at ``x`` = 0) or ``E[r]`` (at ``x`` = 7) with ``r`` < ``y``
south      tile bits with column = ``x`` and row > ``y``, and ``W[r]`` (at ``x`` = 0) or ``E[r]`` (at ``x`` = 7) with ``r`` > ``y``
local      the tile bit of (``x``, ``y``)
=========  ===========================================================================================================

An edge agent is routed as a tile of column -1 (west) or column 8 (east). Its bit travels XY to router (0, ``r``) or (7, ``r``) and leaves there on ``west_out`` or ``east_out``. Tile bits and agent bits are independent, so one packet can reach tile (0, 2) and the west agent of row 2, or tile (0, 5) and the west agent of row 2.

Every branch with at least one bit, tile or agent, gets one replica of the packet. A head replica's bits 79:0 are the head's bits 79:0 ANDed with its branch's bits, and bits 127:80 are copied. A packet whose destination bits select no branch is consumed without output. It is allocated without VCs, and its flits take the input's switch offers like other flits, leaving on no output. Each entry's credit returns as for a flit that moves. A router sends a replica back on the link that it arrived on only where a tile or edge agent addresses itself or a sender broke the dimension order, which the routing above never does.

A tile or edge agent may address itself, and the replica then leaves on its own output link, five cycles after it arrived on an idle router.

At the block pins, then, a packet is delivered by its destination bits alone, whichever input it entered. Tile bits of row ``row_id`` leave on ``local<c>_out``, bits of column ``c`` in rows above leave on ``north<c>_out``, and bits of column ``c`` in rows below on ``south<c>_out``. ``W[row_id]`` leaves on ``west_out`` and ``E[row_id]`` on ``east_out``. ``W`` bits of rows above leave on ``north0_out`` and those of rows below on ``south0_out``. ``E`` bits leave on ``north7_out`` and ``south7_out`` in the same way.

A legal packet entering on ``north<c>_in`` holds only column-``c`` tile bits of rows ``row_id`` and below, and ``W`` bits (at ``c`` = 0) or ``E`` bits (at ``c`` = 7) of the same rows. One entering on ``south<c>_in`` likewise holds only bits of rows ``row_id`` and above. Packets on ``local<c>_in``, ``west_in`` and ``east_in`` may carry any destination bits.

Flow and ordering
-----------------

Each packet is held in its input VC, then allocated one downstream VC on every branch at once, or on none. A downstream VC is allocated only when it is free (its previous packet's tail has left) and its credit counter holds at least five credits. The VCs of a class are handed out in rotation: an output allocates the first VC of the class, in cyclic order, that is ready and follows the VC it allocated last in that class, starting from the class's lowest VC after reset. A packet keeps its message class (VC 0 and 1 are class 0, VC 2 and 3 are class 1) on every link, and the downstream VC number may differ from the upstream one.

A flit leaves in a cycle only if every branch that it needs grants it and holds a credit for its downstream VC. All replicas of one flit leave on their outputs in the same cycle. Credits are updated in that cycle.

Where requests meet on one resource, the outcome is as follows.

=====================================================  ==================================================================================
case                                                   outcome
=====================================================  ==================================================================================
two flits want one output in one cycle                 the one whose input ranks higher in the router's switch order moves; the other waits
two heads of one class request one output at once      the one whose input ranks higher in the router's allocation order is allocated if every branch grants it; otherwise neither is allocated through that output in this cycle
a multicast flit whose branches are partly granted      it does not move, and no granted branch sends anything for it in that cycle
an output VC freed and requested in the same cycle     the request sees the VC as busy; the VC can be allocated from the next cycle
a credit arriving for a VC that sends in that cycle    both take effect; the counter changes by zero
packets of two inputs to one output                    their order on the output is free; flits of one packet keep their order
packets of one input VC to one output                  they leave in the order in which they arrived
packets of one source to one destination               their order is free when they travel on different VCs
=====================================================  ==================================================================================

The router ranks its five inputs in two shared priority orders, both starting with ``local`` after reset. Each input offers at most one flit to the switch in a cycle, picked in the cycle before by the rule in the specification (Switch allocator and switch order). The switch order rotates by one place in each cycle in which its top-ranked input moves a flit or offers none. The highest-ranked input that offers a flit therefore wins every output that it needs, so in every cycle in which any flit is eligible, some flit moves, and an eligible flit that stays eligible moves within 20 cycles while ``out_enable`` does not change. The first cycle in which a new ``out_enable`` value takes effect is an exception. In that cycle a flit that needs a newly disabled output can still be offered, without moving, and a flit whose output is enabled again is not offered until the cycle after, so a flit can be eligible while none moves.

The allocation order rotates by one place in each cycle in which its top-ranked input is allocated its VCs or has no head waiting for VCs. The highest-ranked input whose head can be allocated (each of its branches has a free VC of its class with at least five credits) gets its VCs on all branches in that cycle. An input with a waiting head therefore keeps the top rank until it is allocated.

Latency
~~~~~~~

A head flit on an idle router leaves five cycles after it arrived: a flit on the input pins in cycle 0 is on the output pins in cycle 5. The specification's bound is six cycles. A router's output in cycle ``t`` reaches the next router's input in cycle ``t``, because the link between routers has no register.

Events
~~~~~~

Each router drives ``event_flit[4:0]`` and ``event_stall[4:0]`` from registers, indexed by port number. ``event_flit[p]`` is high for one cycle for every flit that output ``p`` sends. ``event_stall[p]`` is high in every cycle in which a flit at the head of some input VC has a branch to output ``p`` and no flit is sent on ``p``, so a waiting multicast flit counts a stall on each of its branches. An event is raised within three cycles of its flit reaching the output pins.

Router ports
------------

The router is hardened once and placed eight times. Its ``coord_x`` and ``coord_y`` are straps that must be stable while ``rst_n`` is high.

==================================  ===========  =========  =================================================
port                                direction    width      function
==================================  ===========  =========  =================================================
``clk``                             input        1          core clock, 1.0 GHz
``rst_n``                           input        1          synchronous reset, active low, in the ``clk`` domain
``coord_x``, ``coord_y``            input        3, 3       the router's column and row
``cfg``                             input        32         configuration, registered inside the router
``event_flit``, ``event_stall``     output       5, 5       events, one bit for each output
``<dir>_in_valid``                  input        1          input link, for ``<dir>`` of ``local``, ``north``, ``south``, ``west``, ``east``
``<dir>_in_flit``                   input        128
``<dir>_in_vc``                     input        2
``<dir>_in_head``, ``_tail``        input        1, 1
``<dir>_in_credit_valid``           output       1          credit return of the input link
``<dir>_in_credit_vc``              output       2
``<dir>_out_valid``                 output       1          output link
``<dir>_out_flit``                  output       128
``<dir>_out_vc``                    output       2
``<dir>_out_head``, ``_tail``       output       1, 1
``<dir>_out_credit_valid``          input        1          credit return of the output link
``<dir>_out_credit_vc``             input        2
``scan_en``, ``test_mode``          input        1, 1       scan shift enable and test mode
``scan_in``                         input        8          scan chain inputs
``scan_out``                        output       8          scan chain outputs
==================================  ===========  =========  =================================================

Configuration
~~~~~~~~~~~~~

``cfg`` is registered in the router and takes effect from the cycle after it is captured. Every bit of one value takes effect in the same cycle.

=======  ===============  =====  ===============================================================
bits     name             reset  function
=======  ===============  =====  ===============================================================
4:0      ``out_enable``   all 1  output ``p`` may send only while bit ``p`` is set
15:5     reserved                 unread
23:16    ``threshold``    0      unread in the base design. In the final revision, the wait in
                                 cycles after which a multicast head starves, 0 for off
31:24    reserved                 unread
=======  ===============  =====  ===============================================================

An output whose enable is cleared sends nothing, also in the middle of a packet, and counts a stall in every cycle that a flit waits for it. It resumes where it stopped when the bit is set again, and no flit is lost. A multicast flit that needs a disabled output waits, and its other branches wait with it.

In the final revision, set ``threshold`` to 0 in the write that clears an output enable, or in an earlier one, and write it again once the enable is set. Otherwise a reservation that waits for the disabled output refuses the outputs it holds to every other head of its class for as long as the output stays disabled. The same happens, with no write to prevent it, while the class of an output that a reservation waits for is held up downstream. A write of 0 ends any reservation, and raising the threshold ends none. The reservation rules are given in the specification (Final RTL drop, Reservation rule).

Block ports
-----------

===================================================  =========  =============================================================
port                                                 direction  function
===================================================  =========  =============================================================
``clk``                                              input      core clock, 1.0 GHz
``rst_n``                                            input      core reset, active low, asynchronous assertion
``pclk``                                             input      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``                                          input      APB reset, active low, asynchronous assertion
``row_id[2:0]``                                      input      the row of this block, a strap
``local<k>_in_*``, ``local<k>_out_*`` (k = 0 to 7)   link       the tile above router ``k``
``north<k>_in_*``, ``north<k>_out_*``                link       router ``k`` of row ``row_id`` - 1
``south<k>_in_*``, ``south<k>_out_*``                link       router ``k`` of row ``row_id`` + 1
``west_in_*``, ``west_out_*``                        link       the west edge agent, on router 0
``east_in_*``, ``east_out_*``                        link       the east edge agent, on router 7
``apb_psel``, ``apb_penable``, ``apb_pwrite``        input      APB3 control
``apb_paddr[11:0]``                                  input      byte address
``apb_pwdata[31:0]``                                 input      write data
``apb_prdata[31:0]``                                 output     read data
``apb_pready``                                       output     end of the transfer
``apb_pslverr``                                      output     error response, valid with ``apb_pready``
``scan_en``, ``test_mode``                           input      scan shift enable and test mode
``scan_in[7:0]``, ``scan_out[7:0]``                  in, out    scan chains
===================================================  =========  =============================================================

Each link has the suffixes of the link table above, such as ``north3_in_credit_vc``. Router ``k``'s ``east_out`` link drives router ``k`` + 1's ``west_in`` link inside the block. Router ``k`` sits at column ``k`` and row ``row_id``.

``rst_n`` must stay low for at least 16 ``clk`` cycles. ``clk`` must run while ``rst_n`` is low. ``presetn`` must stay low for at least two ``pclk`` cycles, with ``pclk`` running.

Registers
---------

The registers are reached over APB3. Every register is 32 bits wide at a word address. A transfer to any other address, or with ``apb_paddr[1:0]`` other than zero, ends with ``apb_pslverr`` and changes nothing. A read that ends with an error, for its address or for a reset, returns zero. Every bit of ``CFG`` reads back as written, the reserved fields included.

=========================  ======  ===========  ===========================================================
address                    access  reset        register
=========================  ======  ===========  ===========================================================
0x000                      RW      0x0000001F   ``CFG``: the router configuration, sent to all eight routers
0x100 + 0x40 k + 8 p       RW      0            ``FLITS[k][p]``: flits sent by output ``p`` of router ``k``
0x104 + 0x40 k + 8 p       RW      0            ``STALLS[k][p]``: stall cycles of output ``p`` of router ``k``
=========================  ======  ===========  ===========================================================

Here ``k`` is 0 to 7 and ``p`` is 0 to 4, so the counters lie at 0x100 to 0x2E4. The ``CFG`` fields are those of the router's ``cfg`` input.

A counter adds one for each event of its router and output, and wraps from 0xFFFFFFFF to 0. A write sets a counter to the written value. An event that meets a write to its counter in the same cycle is lost, and the written value stands. A read during an increment returns the value from before or after that increment (the order is free). An event is counted at most 12 cycles after the router raised it.

A write to ``CFG`` reaches the routers one after another, router 0 first and each at most 12 cycles after the write ends. The new value takes effect in the middle of packets too, which is safe because ``out_enable`` only holds flits back.

APB transfers
~~~~~~~~~~~~~

A transfer has its setup phase and then an access phase in which ``apb_pready`` is low while the request crosses to the ``clk`` domain and back. ``apb_pready`` rises for one cycle when the transfer ends. With ``clk`` at 1.0 GHz, a transfer takes five ``pclk`` cycles with its setup phase, six when it follows an OKAY transfer without an idle cycle, and two when it ends with an error for its address or for a core in reset, but three when it is to a register and its setup phase starts on the first ``pclk`` edge after ``rst_n`` falls. The address, data and direction must stay stable during the access phase, as APB3 requires.

Resets
------

``rst_n`` and ``presetn`` reset their own domains only.

======================  ==========================================================================================
event                   outcome
======================  ==========================================================================================
``rst_n`` low           every router and the ``clk`` side of the row logic reset at once. ``CFG`` returns to 0x0000001F and every counter to zero. By the second ``clk`` edge after ``rst_n`` falls, every output link drops ``valid`` and ``credit_valid``. Every input link discards what arrives, and every packet in the routers is lost. The APB side keeps running: a transfer that is in its access phase, or starts, while the core is in reset, ends with ``apb_pslverr`` and changes nothing.
``rst_n`` rises         the routers leave reset in one cycle, every input port returns its first credit 27 cycles after the cycle in which ``rst_n`` rises (see Credits), and a sender can start once it holds a credit.
``presetn`` low         the APB slave and the ``pclk`` side of the bridge reset. ``apb_pready`` stays low, so no transfer ends. A write whose request had already crossed to the ``clk`` domain may still be carried out there (the order is free); the core domain finishes its side of the handshake and stays consistent.
``presetn`` rises       the next transfer is served normally. A transfer whose setup phase is the first ``pclk`` cycle after ``presetn`` rises takes six ``pclk`` cycles, or three when it ends with ``apb_pslverr``.
======================  ==========================================================================================

A core reset that starts in the last four ``pclk`` cycles of a transfer may leave it OKAY, because the core finished the access before the reset: a read then returns the value from before the reset, and a write took effect before the reset cleared it. A transfer whose setup phase starts within six ``pclk`` cycles after ``rst_n`` rises may still end with ``apb_pslverr``, since the core's release takes that long to reach the APB side.

No port accepts a transfer while the logic behind it is in reset. The first transfer after either reset ends behaves as any other: an APB transfer whose setup phase is the first ``pclk`` cycle after ``presetn`` rises completes normally, and one that meets the core reset or its synchronization ends with ``apb_pslverr``.

Scan and test
-------------

``test_mode`` must be low in functional operation. With ``test_mode`` high, the reset synchronizers are bypassed, so ``rst_n`` and ``presetn`` act directly, and the clock gates pass the clock whenever ``scan_en`` is high. With ``test_mode`` high, an APB transfer whose setup phase starts two or more ``pclk`` cycles after ``rst_n`` rises ends normally. ``scan_out`` is low while ``scan_en`` is low. In ``scan``, ``clk`` and ``pclk`` shift together at 100 MHz, and each capture cycle pulses one of the two clocks, never both, because paths between them are not timed for capture.
