Trial synthesis and the lane count
==================================

The whole RTL was synthesized at SS for 943 ps, once with four lanes and
once with three, with registers kept under their RTL names. A second
four-lane build kept each unit apart only to count its cells.

=============  ===========  =========  ===========
lanes          cells        registers  area (um2)
=============  ===========  =========  ===========
4              93,614       15,040     27,944
3              86,018       14,157     27,130
=============  ===========  =========  ===========

Area includes the twelve macros (15,430 um2).

==================  ======
unit (four lanes)   cells
==================  ======
cand_lane x 4       30,476
row_aligner         25,653
target_builder      15,830
macro wrappers      5,155
refine_ctrl         4,729
rate_est            3,893
job_intake          2,588
win_fill            2,185
mbist               2,028
cfg_ring            730
result_out          544
jtag_tap            210
rest                340
==================  ======

The plan estimated about 50,000 instances as placed. Neither lane count
comes near it: most of the excess is registers with enables (the ten-row
line buffer, the builder's row buffers, the lane pipelines), each of which
costs a multiplexer cell. The requirements allow three or four lanes and
ask for the count nearest the size, so ``LANES`` is 3. A 32x32 step then
takes three passes of 64 lane cycles (192), against the 128 that the
sign-off goal takes from a four-lane build. That goal is listed as open.

After the BIST quiesce and status changes the three-lane netlist has
83,082 cells and 13,904 registers (run ``three_lanes_wide``).
