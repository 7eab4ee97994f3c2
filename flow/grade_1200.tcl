# the 1.2 GHz grade: settings that differ from release 1.1's

# setup repair by threshold swap, then by sizing
# Swap alone left the target builder's bank select 9.4 ps short at global
# route, where a single flop drives the select of four banks' read data, and
# the fill ready register short of its port by 0.3 ps.
set setup_moves {vt_swap size}

# every incremental global route stops on overflow
set incremental_overflow_stops 1

# clock balance on the routed block
# Its first run resized 53 tree cells, and legalizing them moved 3,059
# neighbours, whose 6,564 nets the incremental global route could not fit
# again (eight edges over). With only the changed cells moving, 127 nets
# were routed again, and the overflow was on trunk nets of the tree's
# non-default rule, also with the global route's layer adjustments set.
# Keeping cells on such nets at their size left the spread at 27.2 ps
# against 25 ps, so their nets are routed with the default rule instead.
set legalize_changed_only 1
set clock_balance_default_rule 1
set incremental_route_adjusted 1

# The first global route after repair overflowed by one track at eight edges
# inside the window channels and at their mouths, beside the macro pins, so
# the channels are thinned as well. With the mouths' density there, two
# edges still overflowed once repair could size, and at a fifth of the
# channels' sites one edge beside u_win_l1_b2's pins, so a tenth is kept.
set channel_thinning 1
set channel_density 10

# power grid
# At the grade's busy power (118.4 mW) the release grid dropped 2.51% on
# VDD at u_cur_0, against 2.4%, and at most 1.43% elsewhere. The M9 straps,
# which are the supply pins, stay as they are. M8 at its maximum width of
# 2.0 um alone dropped 2.402% (run grade_grid_m8), and it lengthened the M9
# VSS pins by 0.2 um, as they end on the outermost M8 strap, so the grade's
# abstract differed from release 1.2's: M8 keeps release 1.2's width. A
# macro grid of their own over the current-block macros could not reach
# the M7 pairs on both sides of band 4, since its margin may not cover
# rows, and dropped 7.18% with the supply joined only at its north and
# south edges. The current-block column gets 0.576 um M6 straps of each
# supply between the core straps, from the M7 pair west of the band to the
# pair east of it (1.66% on VDD and 1.39% on VSS with M8 at 2.0 um, run
# grade_grid_straps; 0.864 um straps gave 1.50%).
set current_block_grid 1

# rows beside the macros' pin edges
# With the first grid fix, one gcell edge beside u_win_l1_b2's pins stayed one
# track over after repair, where the hold cells of repair stand next to
# the pins. Rows stop 3 um from a macro's west and east edges in place of
# 2 um. At 4 um the overflow moved into the middle band (two edges).
set row_halo_x 3.0

# routability of the placement and overflow listed as open
# With M8 back at 1.6 um the placement came out otherwise, and the first
# global route ended with two edges one track over in the middle of the
# core (72.4, 110.6 um), and the one after repair with three. Cells now
# swell where the routes would fill more than 85% of the tracks, in place
# of 90%: one edge stayed one track over after repair, at u_win_l1_b2's
# pin edge (128.3, 32.5 um; capacity 8, usage 9), with +36.0 ps
# of setup on global routes. At 80% two edges stayed over, and at a
# placement density of 0.60 three. Earlier, with release 1.2's pins and the
# first grid fix, one edge beside u_win_l1_b2's pins stayed over after
# channel thinning and rows moved from the pin edges. That one edge is
# listed in signoff/pending, and detailed routing starts from it.
set place_routing_target 0.85
set route_overflow_listed 1

# slew on the trees of the test-mode registers
# Every mode holds them by case analysis, so the flow gave their nets no
# slew, and sign-off found five pins at up to 0.336 ns against 0.32 at SS
# on one net that setup repair had buffered with an INVx1 across the core.
# The hold ECO repairs them with those registers free and a 15% margin.
set eco_unheld_repair 1

# macro clock lead window at 833 ps
# Release 1.1's 30 to 70 ps is a band around the chains' 50 ps target; its
# bound from the macros' slacks was about 15 to 120 ps at 943 ps. At 833 ps
# the same bound on the grade's routed block, with the extraction that
# sign-off uses, is 8.7 to 89.6 ps: below it u_win_l1_b3's read paths, and
# above it u_win_l0_b3's write paths, would have less slack than the
# block's worst register path (56.8 ps). The window is that bound, rounded
# inwards. The chains keep their 50 ps target.
set macro_lead_window {10.0 85.0}

