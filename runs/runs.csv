run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,fork_loop_ps,utilization_pct
router-synth-vc4,synth,,,,,,5738.0,28335,,
router-synth-vc6,synth,,,,,,6460.9,35079,,
router-place-first,place,20.0,0.0,-11.9,0,,5812,27962,32.0,45.2
router-place-keep-buffers,place,41.7,0.0,-14.3,0,,5818,28030,53.1,45.2
router-place-repair-50,place,47.4,0.0,-11.9,0,,5813,27968,56.7,45.2
router-place-repair-150-lvt,place,143.2,0.0,-14.3,0,,5840,28161,144.0,45.4
router-place-repair-150-slvt,place,144.0,0.0,-13.0,0,,5875,28707,147.1,45.3
router-place-repair-after-legalize,place,150.4,0.0,-11.5,0,,5884,28879,151.9,45.4
router-place,place,151.5,0.0,-14.8,0,,5925,28943,152.3,45.0
noc_row-place-channels-filled,place,16.9,0.0,,,,2862,23095,,88
noc_row-place-row-logic-fence,global_place,,,,,,,,,
noc_row-place-row-id-unbounded,place,-475.6,,,,,,,,
noc_row-place,place,131.2,0.0,,,,2811,22642,,87
noc_row-place-resynth,place,183.8,0.0,,,,2809,22599,,87
router-synth-vc4-allocation-order,synth,,,,,,5758.0,28721,,
router-synth-vc6-allocation-order,synth,,,,,,,35542,,
router-place-allocation-order,place,152.2,0.0,-14.1,0,,5951,29392,152.4,45.2
noc_row-place-allocation-order,place,186.1,0.0,,,,2806.6,22249,,87
router-first-pass,final,11.8,0.0,0.6,0,0,6719.9,33462,116.3,46.05
noc_row-first-pass,final,-154.8,,-160.8,652,2793,,30873,,
router-second-pass,final,132.7,0.0,3.3,0,0,6883.9,34031,145.4,46.45
noc_row-second-pass-gr,global_route,48.7,,-54.5,217,,,,
noc_row-second-pass-route-copy,route,40.4,,-60.7,217,34,,,
router-third-pass,final,134.4,,0.6,0,0,,,,
noc_row-third-pass,route,7.9,,-35.8,0,3,,,,
noc_row-third-pass-eco,final,8.1,,-1.6,0,6,,27502,,
router-fifth-pass,final,133.6,,4.6,0,0,,,,
noc_row-fifth-pass,route,-20.5,,-132.6,0,3,,,,
noc_row-fifth-pass-eco,final,11.9,,5.0,0,4,,,,
noc_row-fifth-pass-grid-scanout,global_route,25.3,,-18.3,0,,,,,
router-tree-balance,cts,43.1,,-3.3,,,6873,,,
router-tree-balance,final,107.1,,5.3,0,0,,,133.8,
router-sixth-pass,final,131.5,,4.6,0,0,6889.5,37743,146.5,46.48
noc_row-sixth-pass,route,,,,0,4,,,,
noc_row-sixth-pass-eco,final,-2610.6,,1.7,,190,,,,
router-final-first,final,121.7,,5.9,0,0,7248.2,,133.6,48.90
router-seventh-pass,final,106.8,,4.2,0,0,,,144.2,44.84
router-final-second,final,57.0,,7.5,0,0,,,120.5,46.97
noc_row-seventh-pass,final,27.7,,-10.9,10,,,,,
noc_row-final-first,final,35.5,,-16.5,2,,,,,
router-eighth-pass,final,107.2,0,5.7,0,0,6540.6,30048,142.9,44.84
router-final-third,final,62.6,0,6.0,0,0,6855.9,32366,123.9,46.97
noc_row-eighth-pass,route,,,,0,4,,,,
noc_row-final-second,route,,,,0,0,,,,
noc_row-eighth-pass-eco1,final,-3224.2,,-14.1,,481,,,,
noc_row-final-second-eco1,final,-3146.3,,-6.2,,1690,,,,
noc_row-eighth-pass-eco2,final,11.7,,-25.7,,2,,,,
noc_row-final-second-eco2,final,37.8,,-7.7,,2,,,,
noc_row-ninth-pass,final,11.9,,-2.6,,0,,,,
noc_row-final-third,final,34.4,,0.1,,0,,,,
noc_row-ninth-pass-b,final,9.4,,-1.9,,0,,,,
noc_row-final-third-b,final,34.4,,3.3,,0,,,,
router-tenth-pass,final,107.0,0,5.6,0,0,,23050,142.6,
router-final-fourth,final,109.5,0,0.9,0,0,,25107,126.1,
noc_row-tenth-pass,eco_route,,,,0,,,,,
noc_row-final-fourth,final,-205.5,-681.9,2.8,0,0,,,,
