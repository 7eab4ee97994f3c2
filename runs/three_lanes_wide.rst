Three lanes on the first outline
================================

With ``LANES = 3`` (83,082 cells after synthesis) the same scripts reached
GDS on the 292 x 199.8 um core in about 17 minutes, with 0 router
violations, WNS +54.4 ps and hold +6.6 ps. The routed utilization was
50.15%, below the 53% that fixes the outline:

::

   FIGURE utilization_pct            50.15          limit 53 +/- 1           FAIL

Standard cells, taps and macros then take 0.5015 x 292 x 199.8 = 29,260
um2. At 53% the core is 55,210 um2. The height is held by the two macro
rows and the middle band, so the width becomes 55,210 / 199.8 = 276 um
(ratio 1.38), which is the outline of the next run.
