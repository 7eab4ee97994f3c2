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
# which are the supply pins, stay as they are. M8 takes its maximum width,
# and the current-block macros, whose column lies under M7 band 4, get M5
# and M6 straps of their own at half the core grid's pitch.
# The grid's west edge takes the whole of the M7 pair beside the band, as
# its vias met the core grid's on the pair at 2.0 um (64 V6 spacing faults).
set m8_width 2.0
set current_block_grid 1
set current_block_halo {2.04 2.0 2.0 2.0}

# rows beside the macros' pin edges
# With the grid above, one gcell edge beside u_win_l1_b2's pins stayed one
# track over after repair, where the hold cells of repair stand next to
# the pins. Rows stop 3 um from a macro's west and east edges in place of
# 2 um. At 4 um the overflow moved into the middle band (two edges).
set row_halo_x 3.0

# open item
# With release 1.2's pins, the global route after repair ends with one edge
# one track over beside u_win_l1_b2's pins (capacity 6, usage 7), after the
# thinning and row changes above. It is listed in signoff/pending, and
# detailed routing starts from it.
set route_overflow_listed 1
