RTL freeze
==========

The RTL is frozen from commit 54ebebc on. The last change of logic was the
parser's 11-bit sum of the segment lengths (the malformed run found headers
of 1,024 words or more wrapping to a short length). The last commit only
made the output path's assertions wait until their reset is known high,
which the four-state check asked for. From here on an RTL change needs a
reason from a report, a review finding or a failing test.

The outline is fixed with it, in ``flow/config.mk``. The synthesized
netlist of the frozen RTL has 637,595 um2 of standard cells and the nine
macros 2,560,846 um2. At 46% utilization, counted as cells, taps and macros
over the core, the floorplan derives a core of 3,159.74 x 2,252.16 um. With
the 10 um margin of whole sites and rows the die is 3,179.98 x 2,273.92 um
(7.231 mm2, 1.398:1). The south row's clock gap measures 286.6 um, centred on the edge
(``make check-floorplan``).
