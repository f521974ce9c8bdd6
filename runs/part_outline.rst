Partition outline (part-1 to part-3)
====================================

The first placed partition, in the planned outline of 150 x 125 um, came to 48% utilization, because synthesis left the queue and joiner smaller than the plan had assumed. The outline was set again from that run to 144.6 x 120.9 um at the same 6:5 ratio, which placed at 54.0% with +50.9 ps of setup slack at SS (part-1). The worst path ran from the count table's read data through the free decision to the handle list's lowest-free-index search.

The first synthesis then gave 15,648 cells at queue depth 32 and 16,674 at 48. No depth in the accepted range comes within 10% of the planned 22,000, so the depth was set to 48 and the planned size corrected (Koyukuk-HDR specification, section Sizing). In the same outline the deeper queue placed at 56.0% (part-2), and the outline was grown to 147.6 x 123.0 um, which placed at 53.8% (part-3).

================  =============  ===========  ======  ==========
Run               Outline (um)   Depth        Util.   WNS (ps)
================  =============  ===========  ======  ==========
first placement   150 x 125      32           48%     not kept
part-1            144.6 x 120.9  32           54.0%   +50.9
part-2            144.6 x 120.9  48           56.0%   +64.6
part-3            147.6 x 123.0  48           53.8%   +20.2
================  =============  ===========  ======  ==========

Lines from the placement report of part-3::

   ss setup: worst 20.2 ps, total 0.0 ps; hold: worst 30.3 ps
   ff setup: worst 202.9 ps, total 0.0 ps; hold: worst -4.9 ps
   cells 18837: RVT 17888, LVT 652, SLVT 297 (1.6%)
   utilization 53.8% of 17590.2 um2

Hold at FF is not repaired before the clock tree. The worst setup slack moves by some tens of ps between runs of similar netlists, which is the placer's spread, not a trend.
