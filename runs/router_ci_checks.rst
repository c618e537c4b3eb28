Router placement checks
=======================

``make ci-flow`` synthesizes the router, builds its floorplan and power grid, places it globally and then runs
``flow/router/checks.tcl`` on ``build/router/global_place.odb`` once for each mode, followed by
``signoff run --early`` on the same database. The script fails on a constraint that names nothing, on any
``check_setup`` warning (an unconstrained endpoint, a port without a delay, an unclocked register), on an SRAM that
is not R0 or MY, not fixed, outside the core, off the site grid or overlapping another, on a placement that
``detailed_placement`` and ``check_placement`` reject, on a supply pin that is not on VDD or VSS, and on a
``check_power_grid`` failure of either net.

Each check was seen to fail once, on a copy of a placed database or of the functional constraints in
``build/router/scratch/bad`` (made by hand and by a small scratch script that moves, mirrors or disconnects one
object). The clean database passed in both modes.

======================================  ==============================================================================
bad input                               lines from the check
======================================  ==============================================================================
``rst_n`` misspelled ``reset_n``        ``[WARNING STA-0366] port 'reset_n' not found.``, then ``checks: FAIL``
                                        ``... names 1 objects that do not exist`` and ``There is 1 input port missing``
                                        ``set_input_delay.``
``local_*`` filter misspelled           ``[WARNING STA-0366] port 'locl_*' not found.``, then ``checks: FAIL``
output delays of the events removed     ``There are 10 output ports missing set_output_delay.`` and
                                        ``There are 10 unconstrained endpoints.``
west low SRAM moved by 10 nm            ``u_input_west.u_sram_low.u_macro at 7084 28080 is off the site grid``
east high SRAM mirrored to MX           ``is placed MX, not R0 or MY``, off the site grid, overlaps its neighbour
west high SRAM moved onto west low      ``u_input_west.u_sram_high.u_macro overlaps u_input_west.u_sram_low.u_macro``
VDD of three cells disconnected         ``_24493_/VDD is not on VDD`` (and the two others)
M5 straps of VDD removed                ``[ERROR PSM-0069] Check connectivity failed on VDD.`` after 1001
                                        ``PSM-0038`` unconnected shapes
======================================  ==============================================================================

The supply check also caught a real fault in the flow: the buffers that timing-driven global placement inserts were
left off the supply nets (``place3503/VDD is not on VDD``, 2,184 supply pins in all), because ``global_connect`` ran
before global placement. It now runs after it.

The offset macro was caught by the grid check alone, because ``detailed_placement`` and ``check_placement`` accept
an SRAM that is 10 nm off the site grid.

Early sign-off
--------------

``signoff run signoff/router.toml --early build/router/global_place.odb`` passes lock, placement (taps),
exceptions and constrained, and fails sdc: the configuration names no ``[[timing.port]]`` entry, so no port
budget, driver or load can be judged. With the router budgets added as ``[[timing.port]]`` entries in a scratch
copy of the configuration, the same database gave ``SIGNOFF PARTIAL`` with all five groups passing. ``ci-flow``
therefore fails at ``router-early`` until the router's configuration carries those entries.
