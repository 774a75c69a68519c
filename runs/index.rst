Runs
====

Each row is one run of the flow; its record is the file named in the first column.
Setup figures are at SS in ``func``; hold is at SS in run 01 and at FF from run 04 on. A dash means that the run did not reach the stage
that gives the figure.

.. csv-table::
   :header: Record, Commit, Stage, WNS (ps), TNS (ps), Hold (ps), Overflow, DRC, Area (um2), Util. over the L

   01_first_synthesis, 48b6eea, synthesis, -101.7, -6579, -15.0, -, -, 15663, -
   02_first_placement, fd8050e, placement, -30.4, -5701, -, -, -, -, 53.0%
   03_placement_slvt_repair, 29c7a5c, placement, 1.1, 0, -, -, -, 10033, 52.6%
   04_clock_tree, a20a440, clock tree, -226.3, -71329, -45.3, -, -, -, -
   05_gate_enable_rtl, 593d38b, clock tree and repair, -41.8, -, 4.0, 0, -, -, 53.9%
   06_first_routed_pass, 4c111af, sign-off, -41.3, -13080, -3.5, 0, 1, 10839, 55.5%
   07_power_grid_and_eco, d180b53, sign-off, 3.2, 0, 0.5, 0, 1, 11058, 56.2%
   08_clock_and_scan_enable, ed4e417, sign-off, 12.5, 0, 3.3, 0, 0, 11308, 57.1%
   09_b_stepping_respin, ed4e417, sign-off (B stepping), 11.9, 0, 3.3, 0, 3, 11308, 57.1%
   10_routed_repair_eco, 99e57d0, threshold ECO (run 10), 12.1, -, 4.9, 0, -, -, -
   10_routed_repair_eco, 14057ea, sign-off (run 11), 12.7, 0, 4.7, 0, 0, 11318, 57.2%
   12_b_stepping_respin, 14057ea, sign-off (B stepping), 13.2, 0, 4.7, 0, 0, 11318, 57.2%
   13_clean_signoff_run, 28a7005, sign-off (run 13), 13.3, 0, 7.0, 0, 0, 11318, 57.2%
   13_clean_signoff_run, 7cfa0b1, sign-off (B stepping, run 13b), 12.9, 0, 7.0, 0, 0, 11318, 57.2%
   14_one_make_signoff, "8a23209 (stages), 7895f8b (sign-off)", sign-off (run 14), 12.5, 0, 7.0, 0, 0, 11300, 57.1%
   14_one_make_signoff, "8a23209 (stages), 0884357 (sign-off)", sign-off (B stepping, run 14), 11.8, 0, 7.1, 0, 0, 11300, 57.1%
   14_one_make_signoff, "8a23209 (stages), 5957466 (release)", release bars (run 14), 12.5, 0, 7.0, 0, 0, 11300, 57.1%
   14_one_make_signoff, "8a23209 (stages), 5957466 (release)", release bars (B stepping, run 14), 11.8, 0, 7.1, 0, 0, 11300, 57.1%
   15_release_1_0_1, "9ede700 (to global route), daeaac9 (rest)", sign-off (run 15), 11.9, 0, 6.8, 0, 0, 11312, 57.1%
   15_release_1_0_1, "9ede700 (to global route), daeaac9 (rest)", sign-off (B stepping, run 15), 12.7, 0, 6.7, 0, 0, 11312, 57.1%
   15_release_1_0_1, "84860b1 (release)", release bars (run 15), 11.9, 0, 6.8, 0, 0, 11312, 57.1%
   15_release_1_0_1, "84860b1 (release)", release bars (B stepping, run 15), 12.7, 0, 6.7, 0, 0, 11312, 57.1%
   16_hold_and_clock_trials, 7ca3762, repair after the tree (trial; SLVT tree, reordered chains), -14.6, -, 4.0, -, -, -, 55.4%
   17_flow_1_1_first_run, ab2abd5, sign-off (run 17), 12.6, 0, 7.1, 0, 0, 10844, 55.5%
   17_flow_1_1_first_run, ab2abd5, sign-off (B stepping, run 17), 12.6, 0, 7.1, 0, 0, 10844, 55.5%
   19_tree_cells_by_library, 09fd714, global route (run 18; stopped after detailed routing), -25.3, -, 7.5, 0, -, -, -
   19_tree_cells_by_library, 60251b4, sign-off (run 19; fails on clock-pin slew at TT), 13.1, 0, 7.0, 0, 0, 10738, 55.1%
   19_tree_cells_by_library, 60251b4, sign-off (B stepping, run 19; fails on clock-pin slew at TT), 12.7, 0, 7.0, 0, 0, 10738, 55.1%
   20_release_1_1, 023c6ca, sign-off (run 20), 11.1, 0, 7.2, 0, 0, 10729, 55.1%
   20_release_1_1, 023c6ca, sign-off (B stepping, run 20), 11.2, 0, 7.2, 0, 0, 10729, 55.1%
   20_release_1_1, "023c6ca (release 1.1)", release bars (run 20), 11.1, 0, 7.2, 0, 0, 10729, 55.1%
   20_release_1_1, "023c6ca (release 1.1)", release bars (B stepping, run 20), 11.2, 0, 7.2, 0, 0, 10729, 55.1%
   21_gsu32_floorplan_and_placement, "work tree (RTL of gsu32 changing)", placement (gsu32 run 21a), -99.1, -109000, -, -, -, 12818, 53.4%
   21_gsu32_floorplan_and_placement, "work tree (four forks)", placement (gsu32 run 21b), -19.7, -320, -, -, -, 12826, 53.4%
   21_gsu32_floorplan_and_placement, "work tree (five forks)", placement (gsu32 run 21c), 1.3, 0, -, -, -, 12880, 53.5%
   21_gsu32_floorplan_and_placement, "25d5b96 (RTL), 1ddac53 (synthesis), 871798c (flow)", placement and stitching (gsu32 run 21d), 1.3, 0, -, 0, -, 12821, 53.4%
   23_tree_shift_and_extraction_trials, "b515ee6 (tree), 0a346e4 (shift and final)", tree stage (trial on run 20's stitched database), -83.4, -, -38.3, -, -, -, -
   23_tree_shift_and_extraction_trials, 0a346e4, shift to final stage (trial on run 20's ECO database), 11.1, -, 7.2, -, -, -, -
   22_routed_setup_correlation, "5ea0cda, rebuffer retry of this record", routed and threshold ECO (trial run 22 on run 20's shift database), 12.4, -, 7.1, -, 36, -, -
   24_corrected_flow_signoff, 71faf98, sign-off (run 24), 11.7, 0, 7.1, 0, 0, 10807, 55.4%
   24_corrected_flow_signoff, 71faf98, sign-off (B stepping, run 24), 12.0, 0, 7.1, 0, 0, 10807, 55.4%
