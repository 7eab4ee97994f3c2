# the 1.2 GHz grade: settings that differ from release 1.1's

# setup repair by threshold swap, then by sizing
# Swap alone left the target builder's bank select 9.4 ps short at global
# route, where a single flop drives the select of four banks' read data, and
# the fill ready register short of its port by 0.3 ps.
set setup_moves {vt_swap size}

# every incremental global route stops on overflow
set incremental_overflow_stops 1

# The first global route after repair overflowed by one track at eight edges
# inside the window channels and at their mouths, beside the macro pins, so
# the channels are thinned as well, to a fifth of their sites. With the
# mouths' density there, two edges still overflowed once repair could size.
set channel_thinning 1
set channel_density 20
