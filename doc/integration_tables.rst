.. Written by scripts/integration_tables.py from the reports of run R16 (top) and R15 (tile)
.. (flow of commit fb898b9). Do not edit: run the script again on the build.

JABLONEC-THP integration figures
================================

.. begin [source]

The figures in these tables come from run R16 (top) and R15 (tile), built from commit fb898b9.

.. end [source]

.. begin [signoff]

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks passed
     - Checks not applicable
     - Not run
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - ``lane_tile``
     - ``SIGNOFF PASS``
     - 27 of 34
     - antenna n/a (the kit has no antenna rules); faults n/a (no [[fault]] is listed for this run); frozen n/a (the configuration freezes nothing); levels n/a (no macro is a hardened block with a gds and no netlist); macros n/a (the layout holds no macro); rebuilt n/a (no [[rebuilt]] view is listed); record n/a (22 figures were written to runs/signoff.csv, not compared)
     - none
     - 19.6
     - 13.5
   * - ``jablonec_thp``
     - ``SIGNOFF PASS``
     - 29 of 34
     - antenna n/a (the kit has no antenna rules); faults n/a (no [[fault]] is listed for this run); frozen n/a (the configuration freezes nothing); rebuilt n/a (no [[rebuilt]] view is listed); record n/a (23 figures were written to runs/signoff.csv, not compared)
     - none
     - 65.7
     - 9.4

.. end [signoff]

.. begin [verdicts]

.. list-table::
   :header-rows: 1

   * - Part of ``make signoff``
     - Verdict
   * - ``signoff`` on ``lane_tile``
     - ``SIGNOFF PASS``
   * - ``signoff`` on ``jablonec_thp``
     - ``SIGNOFF PASS``
   * - ``make own-checks-lane_tile``
     - PASS
   * - ``make own-checks-jablonec_thp``
     - PASS
   * - ``make scan-shift-lane_tile``
     - PASS
   * - ``make scan-shift-jablonec_thp``
     - PASS
   * - ``make power-report``
     - PASS
   * - ``make flat-timing``
     - PASS

.. end [verdicts]

.. begin [misses]

No miss stands: ``signoff/pending`` has no row.

.. end [misses]

.. begin [ir]

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Drop (%)
     - Drop (mV)
     - Limit
     - Worst place (um, in the level's frame)
     - Power and supply of the analysis
     - Verdict
   * - ``lane_tile``
     - VDD
     - 0.24
     - 1.68
     - at most 1%
     - ``clkbuf_2_0_0_lane_clk`` at (36.234, 39.15)
     - 10.2 mW at 0.7 V
     - PASS
   * - ``lane_tile``
     - VSS
     - 0.25
     - 1.77
     - at most 1%
     - ``clkbuf_2_0_0_lane_clk`` at (36.234, 39.42)
     - 10.2 mW at 0.7 V
     - PASS
   * - ``jablonec_thp``
     - VDD
     - 1.46
     - 10.2
     - at most 2%
     - ``u_loader.u_sram.u_macro`` at (1080.51, 57.12)
     - 191.0 mW at 0.7 V
     - PASS
   * - ``jablonec_thp``
     - VSS
     - 1.41
     - 9.88
     - at most 2%
     - ``u_loader.u_sram.u_macro`` at (1080.51, 56.736)
     - 191.0 mW at 0.7 V
     - PASS
   * - both levels added
     - VDD
     - 1.70
     -
     - at most 3%
     -
     -
     - PASS
   * - both levels added
     - VSS
     - 1.66
     -
     - at most 3%
     -
     -
     - PASS

.. end [ir]

.. begin [insertion]

.. list-table::
   :header-rows: 1

   * - Registers
     - SS, func (ps)
     - SS, shift (ps)
     - FF, func (ps)
     - FF, shift (ps)
   * - lane 0
     - 503.5 to 573.7
     - 503.5 to 573.7
     - 362.4 to 403.7
     - 362.4 to 403.7
   * - lane 1
     - 503.6 to 573.8
     - 503.6 to 573.8
     - 362.5 to 403.8
     - 362.5 to 403.8
   * - lane 2
     - 504.0 to 574.2
     - 504.0 to 574.2
     - 363.1 to 404.3
     - 363.1 to 404.3
   * - lane 3
     - 504.0 to 574.1
     - 504.0 to 574.1
     - 363.0 to 404.3
     - 363.0 to 404.3
   * - lane 4
     - 502.5 to 572.7
     - 502.5 to 572.7
     - 361.7 to 402.9
     - 361.7 to 402.9
   * - lane 5
     - 502.3 to 572.5
     - 502.3 to 572.5
     - 361.4 to 402.7
     - 361.4 to 402.7
   * - lane 6
     - 503.2 to 573.4
     - 503.2 to 573.4
     - 362.3 to 403.6
     - 362.3 to 403.6
   * - lane 7
     - 502.7 to 572.9
     - 502.7 to 572.9
     - 361.8 to 403.1
     - 361.8 to 403.1
   * - lane 8
     - 505.6 to 575.8
     - 505.6 to 575.8
     - 364.6 to 405.9
     - 364.6 to 405.9
   * - lane 9
     - 505.4 to 575.6
     - 505.4 to 575.6
     - 364.4 to 405.6
     - 364.4 to 405.6
   * - lane 10
     - 508.1 to 578.2
     - 508.1 to 578.2
     - 366.5 to 407.8
     - 366.5 to 407.8
   * - lane 11
     - 508.0 to 578.2
     - 508.0 to 578.2
     - 366.5 to 407.8
     - 366.5 to 407.8
   * - lane 12
     - 502.4 to 572.6
     - 502.4 to 572.6
     - 361.6 to 402.8
     - 361.6 to 402.8
   * - lane 13
     - 502.5 to 572.7
     - 502.5 to 572.7
     - 361.6 to 402.9
     - 361.6 to 402.9
   * - lane 14
     - 502.5 to 572.7
     - 502.5 to 572.7
     - 361.5 to 402.7
     - 361.5 to 402.7
   * - lane 15
     - 502.3 to 572.5
     - 502.3 to 572.5
     - 361.3 to 402.5
     - 361.3 to 402.5
   * - top's registers and SRAMs
     - 537.6 to 576.9
     - 537.6 to 576.9
     - 386.7 to 421.8
     - 386.7 to 421.8

.. end [insertion]

.. begin [flat]

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup failing endpoints
     - Hold WNS (ps)
     - ``clk`` insertion (ps, limit 595)
     - ``clk`` skew (ps, limit 100)
     - ``ring_clk`` insertion (ps)
     - Verdict
   * - func
     - SS
     - 19.6
     - 0
     - 27.6
     - 502.3 to 578.2
     - 76.0
     - 76.8 to 85.6
     - PASS
   * - func
     - FF
     - 254.4
     - 0
     - 9.4
     - 361.3 to 421.8
     - 60.6
     - 47.0 to 53.7
     - PASS
   * - shift
     - SS
     - 709.6
     - 0
     - 27.6
     - 502.3 to 578.2
     - 76.0
     - 76.8 to 85.6
     - PASS
   * - shift
     - FF
     - 802.1
     - 0
     - 1.9
     - 361.3 to 421.8
     - 60.6
     - 47.0 to 53.7
     - PASS

.. end [flat]

.. begin [reference]

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Clock
     - Check
     - Flat timing: arrival at the reference register (ps)
     - Sign-off of the top: mean arrival at the top's registers (ps)
   * - func
     - SS
     - ``clk``
     - setup (late arrival)
     - 535.5
     - 518.0
   * - func
     - FF
     - ``clk``
     - hold (early arrival)
     - 330.3
     - 369.8
   * - func
     - SS
     - ``ring_clk``
     - setup (late arrival)
     - 82.5
     - 75.5
   * - shift
     - SS
     - ``clk``
     - setup (late arrival)
     - 535.5
     - 518.0
   * - shift
     - FF
     - ``clk``
     - hold (early arrival)
     - 330.3
     - 369.8
   * - shift
     - SS
     - ``ring_clk``
     - setup (late arrival)
     - 82.5
     - 75.5

.. end [reference]

.. begin [port_spread]

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Port registers
     - Mean (ps)
     - Farthest from the mean (ps, limit 45)
     - At
     - Verdict
   * - func
     - SS
     - 15728
     - 489.6
     - -22.7
     - lane 12
     - PASS
   * - func
     - FF
     - 15728
     - 347.6
     - +13.3
     - lane 10
     - PASS
   * - shift
     - SS
     - 15728
     - 489.6
     - -22.7
     - lane 12
     - PASS
   * - shift
     - FF
     - 15728
     - 347.6
     - +13.3
     - lane 10
     - PASS

.. end [port_spread]

.. begin [power]

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells (mW)
     - Share of full load
     - Limit
     - 16 tiles (mW)
     - One tile (mW)
     - Top's own cells (mW)
     - Clock network (mW)
     - Leakage (mW)
     - SRAMs, apart (mW)
   * - full load (16 lanes)
     - 374.0
     - 100.0%
     -
     - 358.1
     - 22.11 to 22.71
     - 15.9
     - 53.6
     - 1.26
     - 9.3
   * - eight lanes
     - 195.3
     - 52.2%
     - at most 60%
     - 184.4
     - 0.69 to 22.70
     - 11.0
     - 28.7
     - 1.46
     - 9.3
   * - idle
     - 17.4
     - 4.6%
     - at most 15%
     - 11.1
     - 0.69 to 0.69
     - 6.3
     - 3.7
     - 1.66
     - 9.3

.. end [power]

.. begin [windows]

.. list-table::
   :header-rows: 1

   * - Load
     - Window (ns)
     - ``clk`` cycles
     - Leaf pins with activity
   * - full load (16 lanes)
     - 8641.810 to 10447.810
     - 2000
     - 1877810 of 1877810
   * - eight lanes
     - 10456.840 to 12262.840
     - 2000
     - 1877810 of 1877810
   * - idle
     - 12271.870 to 14077.870
     - 2000
     - 1877810 of 1877810

.. end [windows]

.. begin [gated]

.. list-table::
   :header-rows: 1

   * - Flops of
     - Flops
     - Behind clock gates
     - Share
     - Ungated
     - Limit
   * - ``lane_tile``, one copy
     - 2951
     - 2927
     - 99.2%
     - 24 on ``clk``
     - at least 90%
   * - top's own flops
     - 1180
     - 648
     - 54.9%
     - 294 on ``clk``, 238 on ``ring_clk``
     -
   * - whole block (16 tiles and the top)
     - 48396
     - 47480
     - 98.1%
     -
     - at least 90%

.. end [gated]

.. begin [outline]

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - Die
     - 2196.144 x 83.970 um, 0.1844 mm2
   * - Tile outline
     - 122.580 x 62.370 um, 16 copies in one row from y = 10.800 to 73.170 um
   * - Lane pitch within each half
     - 133.344 um
   * - Channel between tiles
     - 10.764 um
   * - South and north channels
     - 10.800 and 10.800 um
   * - Row ends
     - tile 0 starts 4.320 um from the west edge, tile 15 ends 4.338 um from the east edge
   * - Top region with its two channels
     - x = 1060.308 to 1135.818 um (75.510 um), between lanes 7 and 8

.. end [outline]

.. begin [lanes]

.. list-table::
   :header-rows: 1

   * - Lane
     - Placed
     - Tile x (um)
     - PCS pins x, symbol 0 to 95 (um)
     - ``pcs_valid`` x (um)
     - DAC pins x, symbol 0 to 95 (um)
     - Symbol order
   * - 0
     - ``R0``
     - 4.320 to 126.900
     - 5.697 to 125.484
     - 64.989
     - 5.517 to 125.724
     - west to east
   * - 1
     - ``R0``
     - 137.664 to 260.244
     - 139.041 to 258.828
     - 198.333
     - 138.861 to 259.068
     - west to east
   * - 2
     - ``R0``
     - 271.008 to 393.588
     - 272.385 to 392.172
     - 331.677
     - 272.205 to 392.412
     - west to east
   * - 3
     - ``R0``
     - 404.352 to 526.932
     - 405.729 to 525.516
     - 465.021
     - 405.549 to 525.756
     - west to east
   * - 4
     - ``R0``
     - 537.696 to 660.276
     - 539.073 to 658.860
     - 598.365
     - 538.893 to 659.100
     - west to east
   * - 5
     - ``R0``
     - 671.040 to 793.620
     - 672.417 to 792.204
     - 731.709
     - 672.237 to 792.444
     - west to east
   * - 6
     - ``R0``
     - 804.384 to 926.964
     - 805.761 to 925.548
     - 865.053
     - 805.581 to 925.788
     - west to east
   * - 7
     - ``R0``
     - 937.728 to 1060.308
     - 939.105 to 1058.892
     - 998.397
     - 938.925 to 1059.132
     - west to east
   * - 8
     - ``MY``
     - 1135.818 to 1258.398
     - 1257.021 to 1137.228
     - 1197.729
     - 1257.201 to 1136.988
     - east to west
   * - 9
     - ``MY``
     - 1269.162 to 1391.742
     - 1390.365 to 1270.572
     - 1331.073
     - 1390.545 to 1270.332
     - east to west
   * - 10
     - ``MY``
     - 1402.506 to 1525.086
     - 1523.709 to 1403.916
     - 1464.417
     - 1523.889 to 1403.676
     - east to west
   * - 11
     - ``MY``
     - 1535.850 to 1658.430
     - 1657.053 to 1537.260
     - 1597.761
     - 1657.233 to 1537.020
     - east to west
   * - 12
     - ``MY``
     - 1669.194 to 1791.774
     - 1790.397 to 1670.604
     - 1731.105
     - 1790.577 to 1670.364
     - east to west
   * - 13
     - ``MY``
     - 1802.538 to 1925.118
     - 1923.741 to 1803.948
     - 1864.449
     - 1923.921 to 1803.708
     - east to west
   * - 14
     - ``MY``
     - 1935.882 to 2058.462
     - 2057.085 to 1937.292
     - 1997.793
     - 2057.265 to 1937.052
     - east to west
   * - 15
     - ``MY``
     - 2069.226 to 2191.806
     - 2190.429 to 2070.636
     - 2131.137
     - 2190.609 to 2070.396
     - east to west

.. end [lanes]

.. begin [srams]

.. list-table::
   :header-rows: 1

   * - SRAM
     - Macro
     - Placed
     - Lower left (um)
     - Upper right (um)
   * - ``u_capture.g_half[0].u_sram.u_macro``
     - ``fakeram_256x64``
     - ``MY``
     - (1072.152, 2.160)
     - (1088.872, 44.160)
   * - ``u_capture.g_half[1].u_sram.u_macro``
     - ``fakeram_256x64``
     - ``R0``
     - (1107.272, 2.160)
     - (1123.992, 44.160)
   * - ``u_loader.u_sram.u_macro``
     - ``fakeram7_128x64``
     - ``MY``
     - (1072.152, 46.320)
     - (1088.872, 67.920)

.. end [srams]

.. begin [top_pins]

.. list-table::
   :header-rows: 1

   * - Ports, west to east
     - Pins
     - Layer
     - x (um)
   * - ``scan_out[3]`` to ``scan_out[0]``
     - 4
     - M5
     - 1072.140 to 1073.580
   * - ``scan_in[3]`` to ``scan_in[0]``
     - 4
     - M5
     - 1074.060 to 1075.500
   * - ``lane_enable[7]`` to ``lane_enable[0]``
     - 8
     - M5
     - 1075.980 to 1079.340
   * - ``rst_n``
     - 1
     - M5
     - 1079.820
   * - ``ring_in_data[31]`` to ``ring_in_data[0]``
     - 32
     - M5
     - 1080.300 to 1095.180
   * - ``ring_in_valid``
     - 1
     - M5
     - 1095.660
   * - ``ring_in_first``
     - 1
     - M5
     - 1096.140
   * - ``scan_in[8]``
     - 1
     - M5
     - 1096.620
   * - ``scan_out[8]``
     - 1
     - M5
     - 1097.100
   * - ``scan_en``
     - 1
     - M5
     - 1097.580
   * - ``clk``
     - 1
     - M5
     - 1098.060
   * - ``ring_clk``
     - 1
     - M5
     - 1098.540
   * - ``ring_rst_n``
     - 1
     - M5
     - 1099.020
   * - ``scan_in[9]``
     - 1
     - M5
     - 1099.500
   * - ``scan_out[9]``
     - 1
     - M5
     - 1099.980
   * - ``ring_out_valid``
     - 1
     - M5
     - 1100.460
   * - ``ring_out_first``
     - 1
     - M5
     - 1100.940
   * - ``ring_out_data[0]`` to ``ring_out_data[31]``
     - 32
     - M5
     - 1101.420 to 1116.300
   * - ``lane_enable[8]`` to ``lane_enable[15]``
     - 8
     - M5
     - 1116.780 to 1120.140
   * - ``scan_in[4]`` to ``scan_in[7]``
     - 4
     - M5
     - 1120.620 to 1122.060
   * - ``scan_out[4]`` to ``scan_out[7]``
     - 4
     - M5
     - 1122.540 to 1123.980

.. end [top_pins]

.. begin [pin_shapes]

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Shape, width x depth (um)
   * - north
     - 3197
     - 1552 on M3, 1645 on M5
     - 0.018 x 0.200, 0.024 x 0.200
   * - south
     - 9216
     - 4608 on M3, 4608 on M5
     - 0.018 x 0.200, 0.024 x 0.200

.. end [pin_shapes]

.. begin [supply_pins]

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Layer
     - Straps
     - Width
     - Pitch
     - Extent
   * - ``jablonec_thp``
     - VDD
     - M9
     - 102
     - 1.600 um
     - 21.600 um
     - from x = 7.280 um, y = 1.071 to 82.899 um
   * - ``jablonec_thp``
     - VSS
     - M9
     - 102
     - 1.600 um
     - 21.600 um
     - from x = 5.280 um, y = 1.071 to 82.899 um
   * - ``lane_tile``
     - VDD
     - M5
     - 23
     - 0.120 um
     - 5.400 um
     - tile frame, y = 1.071 to 61.313 um
   * - ``lane_tile``
     - VSS
     - M5
     - 23
     - 0.120 um
     - 5.400 um
     - tile frame, y = 1.057 to 61.299 um

.. end [supply_pins]

.. begin [grid]

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of one net (um)
     - VDD straps
     - VSS straps
   * - M1
     - horizontal
     - 0.018
     - 0.540
     - 152
     - 152
   * - M2
     - horizontal
     - 0.018
     - 0.540
     - 152
     - 152
   * - M5
     - vertical
     - 0.120
     - 5.400
     - 407
     - 407
   * - M6
     - horizontal
     - 0.288
     - 5.400
     - 15
     - 16
   * - M7
     - vertical
     - 0.544
     - 10.800
     - 203
     - 203
   * - M8
     - horizontal
     - 1.600
     - 10.800
     - 8
     - 8
   * - M9
     - vertical
     - 1.600
     - 21.600
     - 102
     - 102

.. end [grid]
