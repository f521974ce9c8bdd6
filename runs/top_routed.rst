Top routed against the partition views (top-3)
==============================================

The top was taken through its clock tree, repair, global and detailed route, fill and the GDS merge with the partition's final views, in eight runs of about two minutes each. The first routed run missed setup by 529 ps at SS. Every path below -83 ps started at ``rst_n``: its input delay took a reference pin once the tree was built, which put the tree's 550 ps of latency at the start of a bound that ignores latency. The resets' input delays now name the clock alone. ``free_ready`` had steered the pops of the free merge's eight FIFOs and missed by 65 ps, so the free merge gained a skid register behind its output register.

The spine overflowed after repair by up to 114 tracks. The causes were cells packed to 58% around the count router at mid-spine, the six ring hops running from one partition's corner pins to the next one's, via stacks from M3 to M8 taking M4 and M6 tracks, and an east-end placement region that pushed 772 repair buffers into the channel beside ``u_part3``. Placement now sees congestion against the routing reserve, with soft keep-outs beside the ring hops, at a density of 0.30; the via stacks are cut to one row; and the region is removed after global placement. The final run's first global route left 2 tracks at the corner of ``u_part1``'s ring pins, and none after repair. The stage now fails if the spine overflows.

=============================  ===============  ==========================
Measure                        first routed     top-3 (run 8)
=============================  ===============  ==========================
setup WNS / TNS at SS (ps)     -529.3 / -4,030  +36.5 / 0
hold at FF (ps)                +11.2            +8.9
spine overflow after repair    30 tracks        0
router violations              0                0
top cells                      41,893           50,204, SLVT 10.3%
=============================  ===============  ==========================

Sign-off of the top, on runs 6 and 7 (before the last rebuild): parasitics, electrical, slack (setup +34.2 ps, hold +10.3 ps), corners, clocks, exceptions, constrained, grid, placement, macros, power (384.3 mW) and routing pass. IR drop fails at 5.03% on VDD and 3.95% on VSS against the top's 2.0%, worst at the centre of ``u_part4``, where the partitions' M6 supply pins are thin; M8 and M9 straps are at the kit's 2.0 um width limit. The sdc check failed in mode ``shift`` because the locked port budgets name mode ``func`` alone; the configuration now carries the same budgets for ``shift``, and the early check passes in both modes. DRC was stopped after 69 of 436 windows and has not been judged. The whole sign-off run of the top has not been made.

The clock tree was not shortened: the mean ``clk`` arrival is 520 to 585 ps at SS over 15 levels, and the partitions' registers land 24 to 49 ps early against it. Flat timing on run 8 gave +9.1 ps of setup at SS and -11.2 ps of hold at FF (Koyukuk-HDR port budgets, section Flat slack under the first budget).
