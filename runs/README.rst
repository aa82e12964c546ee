Runs
====

One line for each run that decided something. Timing is at SS with the
functional SDC and ideal clocks until the clock tree is built. Records of
single runs are in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - first synthesis, W = 6
     - tile
     - synthesis and scan swap
     -
     -
     -
     -
     -
     - 44,834
     - 8,322
     - ``window_depth.rst``
   * - first placement, W = 6
     - tile
     - global placement
     - -250 (placer's estimate)
     -
     -
     -
     -
     - 45,116
     -
     - ``window_depth.rst``
   * - first placement, W = 4
     - tile
     - detailed placement
     - +11.6
     - 0
     - +1.0 (FF, ideal clocks)
     - not routed
     - not routed
     - 41,674
     - 7,589
     - ``tile_first_place.rst``
   * - first placement
     - top
     - detailed placement
     - -248.1
     - -303,300
     - +5.7 (FF, ideal clocks)
     - not routed
     - not routed
     - 46,056 own
     - die 744.0 x 254.9 um
     - ``top_first_place.rst``
   * - placement, RTL of ``7892045``
     - tile
     - detailed placement
     - -3.1
     - -3
     - +0.7 (FF, ideal clocks)
     - not routed
     - not routed
     - 41,936
     - 7,615
     -
   * - clock tree, chains by place
     - tile
     - clock tree
     - -9.7
     - -10
     - repair stopped at 9,319 buffers
     -
     -
     -
     -
     - ``tile_clock_tree.rst``
   * - clock tree, chains by clock branch
     - tile
     - clock tree
     - -18.2
     - -55
     - +5.0 (FF), 1,303 buffers
     -
     -
     - 46,319
     -
     - ``tile_clock_tree.rst``
   * - global route
     - tile
     - global route with repair
     - -20.6
     - -62
     - +5.0 (FF)
     - 0
     -
     -
     -
     -
   * - second placement, RTL of ``7892045``
     - top
     - detailed placement
     - -159.2
     - -99,406
     - +10.8 (FF, ideal clocks)
     - not routed
     - not routed
     - 45,934 own
     - 124,096
     - ``top_second_place.rst``
   * - first pass to GDS
     - tile
     - fill, extraction and GDS
     - +32.8
     - 0
     - -30.9 (FF, extracted)
     - 0
     - 3,640 markers after three passes
     - 46,462
     - 8,369
     - ``tile_layout.rst``
   * - first pass, timing read again with wires at every corner
     - tile
     - the same database
     - -67.0
     -
     - -2.6 (FF, extracted)
     - 0
     - 3,640 markers after three passes
     - 46,462
     -
     - ``flow_extraction.rst``
   * - second pass, ``make signoff`` in a clean clone of ``9e1e304``
     - tile
     - fill, extraction, GDS, views, sign-off
     - -103.9
     - -1,042
     - -2.7 (FF, extracted)
     - 0
     - 14 markers after five passes
     - 48,081
     - 8,477
     - ``tile_second_pass.rst``
   * - layout pass, RTL of ``7d6bc55``
     - top
     - clock tree; global route with overflow; detailed route stopped
     - -601.9
     - -1,157,117
     - +2.8 (FF), 6,326 buffers
     - 1,828 (20 extra iterations)
     - not routed
     -
     - 125,591
     - ``top_layout.rst``
   * - third pass, tile of ``4fe8347``
     - tile
     - fill, extraction, GDS, sign-off
     - +1.0 (sign-off)
     - 0
     - +2.0 (sign-off)
     - 0 (8 extra iterations)
     - 6 markers after five passes
     - 47,680
     - 8,512
     - ``third_pass.rst``
   * - third pass, top of ``d280e8e``
     - top
     - detailed placement; clock tree stopped in its setup repair
     - -84.9 (placed); -160.5 after the tree, before repair
     - -15,772 (placed)
     - -8.5 (FF, ideal clocks)
     - not run
     - not routed
     - 53,334
     -
     - ``third_pass.rst``
   * - fourth pass, top of ``640e927`` (85.86 um spine)
     - top
     - detailed placement
     - -93.8
     - -40,832
     - +6.9 (FF, ideal clocks)
     - 48,914 before extra iterations (3_3 placement)
     -
     - 56,510
     - 125,112
     - ``fourth_pass.rst``
   * - fourth pass, top of ``beacadb``
     - top
     - clock tree and repair
     - -147.9
     - -207,311
     - -9.9 (FF), 7,798 hold buffers
     -
     -
     -
     - 126,140
     - ``fourth_pass.rst``
   * - fourth pass, top of ``beacadb``
     - top
     - global and detailed route, fill, extraction, GDS
     - -244.0 (flow's extraction); flat SS -244.0
     - -319,642
     - -43.4 (flow); flat -46.3 (FF), -35.0 (SS)
     - 604 (20 extra iterations)
     - 65 markers after five passes; 4 shorts in sign-off's lvs
     - 66,160 without taps
     - 126,140
     - ``fourth_pass.rst``
   * - fifth pass, tile of ``93c9f1c``
     - tile
     - placement, tree, global and detailed route, GDS
     - -120.3 (flow's extraction); sign-off -106.0
     - -4,033
     - -15.0 (flow); sign-off -15.0 (FF)
     - 0 (8 extra iterations)
     - 24 markers after five passes (5 shorts); routing the markers' nets again left 128 and was dropped
     - 46,902 with taps
     - 8,481
     - ``fifth_pass.rst``
   * - fifth pass, top of ``93c9f1c`` and ``55f633d``
     - top
     - placement (tree-stage tile views), tree with the tiles hung (routed tile views)
     - -152.8
     - -196,928
     - +1.9 (FF), 8,899 hold buffers
     -
     -
     -
     - 126,256
     - ``fifth_pass.rst``
   * - fifth pass, top of ``55f633d``
     - top
     - global route, guides across the south tiles moved to M7, detailed route
     - -282.9 (global route estimate)
     - -327,097
     - -27.8 (FF, estimate)
     - 906 on M3 after 10 extra iterations: 900 over the south tiles on 6 of the 7 nets whose guides then moved to M7, 6 in the south channel
     - first pass 27,954 markers; the route had not finished when the work was handed in
     -
     -
     - ``fifth_pass.rst``
   * - sixth pass, top of ``55f633d`` routed with ``89e951e``
     - top
     - detailed route from the fifth pass's global route, fill, extraction, GDS
     - -263.5 (flow's extraction and sign-off, func SS)
     - -241,502
     - -44.0 (flow and sign-off, FF)
     - as the fifth pass (global route not repeated)
     - 32 markers after five passes (4 shorts, all in the spine); 4 shorts in sign-off's lvs
     - 67,468 without taps
     - 126,256
     - ``sixth_pass.rst``
   * - sixth pass, ECO stage with cell edits (``eco_fix``)
     - tile
     - routed tile of the fifth pass, edited and routed again
     - -14.1 (flow's extraction)
     - -138
     - +1.8 (FF)
     -
     - 961 markers after five passes (480 shorts); set aside
     -
     -
     - ``sixth_pass.rst``
   * - seventh pass, ECO stage of ``e83fd44``
     - tile
     - routed tile of the fifth pass, SLVT twins, sized cells, slew and hold buffers, routed again in a new session
     - -5.4 (sign-off, func SS; -20.6 in the flow's extraction)
     - -473
     - -5.8 (sign-off, FF; +2.3 in the flow's)
     -
     - 13 markers (4 shorts); 2 shorts in sign-off's lvs
     -
     -
     - ``seventh_pass.rst``
   * - seventh pass, top of ``4366e89`` routed with ``e83fd44``
     - top
     - scan to GDS against the corrected tile views
     - -375.1 (sign-off and flat timing, func SS)
     - -375,968
     - -54.7 (sign-off, FF)
     - 1,058 on the 8 nets across the south tiles, guides moved to M7
     - 14 markers after five passes (3 shorts, all in the spine); 3 shorts in sign-off's lvs
     -
     - 126,258
     - ``seventh_pass.rst``
   * - eighth pass, tile of ``c63108d``, ECO stage of ``1d02d0f``
     - tile
     - synthesis to GDS from an empty build folder
     - -15.9 (sign-off, func SS; -22.1 in the flow's extraction)
     - -226
     - met at every corner (sign-off); +3.1 (flow's, FF)
     - 0
     - 14 markers after the router's passes, 2 after the ECO stage's route (no short)
     - 47,870 with taps
     - 8,530
     - ``eighth_pass.rst``
   * - eighth pass, top of ``43aae8b`` (key copies)
     - top
     - global route, against the eighth pass's routed tile
     - -289.0 (global route estimate)
     - -343,021
     - -20.8 (FF, estimate)
     - 1,359 on the nets across the south tiles, guides moved to M7
     - not routed
     - 55,981 placed
     - 126,298
     - ``eighth_pass.rst``
   * - eighth pass, allocator arbitrated in every column (side branch)
     - top
     - global route, against the same views
     - -304.8 (global route estimate)
     - -364,137
     - -80.5 (FF, estimate)
     - 1,057
     - not routed; not taken
     - 67,931 placed
     -
     - ``eighth_pass.rst``
   * - ninth pass, tile of ``5bdea83``, ECO stage of ``a3d6482``
     - tile
     - synthesis to GDS from an empty build folder
     - -7.4 (sign-off, func SS; +6.7 in the flow's extraction)
     - -120
     - met at every corner (sign-off, +6.9 at FF)
     - 0
     - 61 markers after the router's passes (13 shorts), 11 after the ECO stage's route (4 shorts)
     - 47,602 with taps
     - 8,516
     - ``ninth_pass.rst``
   * - ninth pass, top of ``5bdea83`` (key copies), route and ECO stage of ``cf38a1c``
     - top
     - synthesis to GDS, against the tile's tree-stage views to global route and its routed views after
     - -199.6 (sign-off, func SS; -209.0 flat)
     - -269,900
     - -22.7 (sign-off, FF); -26.1 in shift
     - 1,057 on the nets across the south tiles, guides moved to M7
     - 21 markers after five passes (1 short), 7 after the ECO stage's route (3 shorts, all in the spine)
     - 56,007 placed
     -
     - ``ninth_pass.rst``
   * - ninth pass, scan enable tree from the final placement (``d6ffde2``)
     - tile
     - global route
     - -4.8 (global route estimate)
     - -5
     - +5.0 (FF, estimate)
     - 0; 578 mm of wire against 654 mm
     - not routed
     - 42,893 placed
     -
     - ``ninth_pass.rst``
   * - tenth pass, release run (``make signoff`` in a clean clone of ``10a867d``)
     - tile
     - GDS and sign-off (SIGNOFF OPEN, 20 passed, in the run's second part), own checks
     - +9.1 (sign-off, SS)
     - 0
     - +5.9 (sign-off)
     - 0; 580.8 mm of wire
     - 10 markers after the router's passes, 18 after the ECO stage's route (3 shorts, at one spot of the pack fence); drc 4 markers
     - 47,776
     - 8,520.8 (cells)
     - ``tenth_pass.rst``
   * - tenth pass, release run
     - top
     - GDS, sign-off (SIGNOFF FAIL, 21 passed, lvs only on its stale row), own checks
     - -184.1 (sign-off, SS; the flow's own after the ECO stage alike)
     - -205,000 (sign-off, ``func``)
     - -17.1 (sign-off, FF, ``shift``); -43.3 flat at FF
     - 1,208 (nets across the south tiles)
     - 30 markers after the router's passes, 1 after the ECO stage's route (no short); lvs and drc pass
     - 67,345 (sign-off's count)
     -
     - ``tenth_pass.rst``
   * - tenth pass, the ninth pass's routed top
     - top
     - drc
     -
     -
     -
     -
     - pass: no judged marker in 435 of 2,175 windows
     -
     -
     - ``tenth_pass.rst``
   * - eleventh pass, release run of ``5f106f4`` (``make signoff``, clean clone), sign-off from ``abc29ee``
     - tile
     - GDS, sign-off (SIGNOFF FAIL, 21 passed; ir and electrical failed)
     - -12.8 (sign-off, SS); output -24.6
     - -123.6 (sign-off, ``func``)
     - +1.2 (sign-off)
     - 0; 589.7 mm of wire
     - 4 markers after the router's passes, none after the ECO stage's route
     - 40,225 synthesized, 48,760 after the ECO stage
     - 8,633.4 (cells)
     - ``eleventh_pass.rst``
   * - eleventh pass, release run of ``abc29ee``
     - top
     - clock tree (stopped in global route)
     - -365.7 (``rst_n`` to the tiles)
     - -245,557
     - -11.3
     -
     -
     - 58,991 at placement
     -
     - ``eleventh_pass.rst``
   * - eleventh pass, release run of ``132f824`` (``make signoff``, clean clone)
     - tile
     - ECO stage (its route running at the session's end)
     - -0.3 (routed, extracted); +0.9 after the edits (estimate)
     - -0.3
     - -2.9; +2.4 after the edits (estimate)
     - 0
     - 7 markers after the router's passes
     -
     -
     - ``eleventh_pass.rst``
   * - twelfth pass, release run of ``132f824`` continued (``make signoff``, clean clone)
     - tile
     - GDS, sign-off (SIGNOFF FAIL, 21 passed; ir and electrical pass but for their pending rows)
     - -10.8 (sign-off, SS); -0.4 in the flow
     - -230.8 (sign-off, ``func``)
     - +7.7 (sign-off)
     - 0; 587.6 mm of wire
     - 7 markers after the router's passes, none after the ECO stage's route
     - 40,419 synthesized, 48,750 after the ECO stage
     - 8,641.6 (cells)
     - ``twelfth_pass.rst``
   * - twelfth pass, release run of ``132f824`` continued
     - top
     - GDS, sign-off (SIGNOFF FAIL, 22 passed; routing only on its stale row), own checks
     - -203.4 (sign-off, SS; the flow's own after the ECO stage alike); output -26.0
     - -227,900 (sign-off, ``func``)
     - -22.0 (sign-off, SS, ``shift``), -17.1 at FF in ``func``; -44.8 flat at FF
     - 755 (nets across the south tiles); 1,881.7 mm at global route, 1,772.5 mm routed
     - 25 markers after the router's passes, none after the ECO stage's route; lvs and drc pass
     - 42,279 synthesized, 58,531 at placement
     - 9,261.6 (cells)
     - ``twelfth_pass.rst``
   * - thirteenth pass, release run of ``70f47bd`` (``make signoff``, clean clone, pulled to ``9c05863``)
     - tile
     - GDS, sign-off (SIGNOFF OPEN, 23 passed), own checks
     - output -15.3 (sign-off, SS, ``xbar_in_credit_valid``); every register endpoint met; -16.7 in the flow with ``phy_tx_ready`` 20 ps late
     - -15.3 (sign-off, ``func``)
     - +6.1 (sign-off)
     - 0; 594.4 mm of wire
     - no marker after the router's passes nor after the ECO stage's route
     - 40,747 synthesized, 48,759 after the ECO stage
     - 8,642.7 (cells)
     - ``thirteenth_pass.rst``
   * - thirteenth pass, release run
     - top
     - GDS (sign-off still to run)
     - -259.2 (the flow's own after the ECO stage; -288.7 at global route)
     - -330,800 (the flow's own)
     - -9.9 (the flow's own, FF)
     - 454 (nets across the south tiles); 1,943.6 mm
     - 15 markers after the router's passes, none after the ECO stage's route
     - 58,796 at placement
     -
     - ``thirteenth_pass.rst``
   * - fourteenth pass, release run of ``8489cff`` (``make signoff``, clean clone, pulled to ``5c3110c``)
     - tile
     - GDS, sign-off (SIGNOFF FAIL, 22 passed; ir fails), own checks
     - -7.5 (sign-off, SS, ``phy_tx_ready`` into the tx registers); -74.2 in the flow with that input 20 ps late and a later reference register
     - -56.8 (sign-off, ``func``)
     - +0.02 (sign-off)
     - 0; 594.5 mm of wire at global route
     - 29 markers after the router's passes, none after the ECO stage's route
     - 40,747 synthesized, 48,915 after the ECO stage
     - 8,666 (cells)
     - ``fourteenth_pass.rst``
   * - fourteenth pass, release run
     - top
     - detailed route (stopped in its second pass at a session's end)
     - -228.1 (the flow's own at global route; -129.7 after the tree)
     - -287,900 (the flow's own at global route)
     - -50.5 (the flow's own at global route, FF)
     - 606 (nets across the south tiles); 1,895.6 mm
     - 29,407 after the router's first pass
     - 58,883 at placement
     -
     - ``fourteenth_pass.rst``
