bank-route-3: the re-pipelined bank, stopped at the memory corners
==================================================================

bank-route-3 places and routes the bank RTL as it stood at 05:25 (synthesized in the
layout's own build folder: 44,806 cells, 9,562 registers, 6,568 um2 of cells). The floorplan
gave a die of 184.896 x 173.880 um, 1.3 um narrower than before, and placement reached +7.4 ps
at the slow corner with 53.8% utilization. The clock tree now always has one pad buffer at the
clock pin (two were needed to reach 310.7 ps against the target of 300 ps), and the memories
have leaves of their own.

The detailed route took 1,243 s and left one short on M5 at (34.42, 125.80), where the lowest
pins of the north-west tag memory meet its lower corner. The ECO round routed the short's two
nets again and extracted the layout (setup -48.4 ps, TNS -66.6 ps, hold +10.3 ps at the fast
corner), mended 87 cells, and routed 175 nets again; that route then circled for ten minutes
between 6 and 40 markers, every one within 1.5 um of the lower pin corners of the two north tag
memories (x 34.2 to 35.4 and 72.8 to 74.3 um, y 125.0 to 126.5 um). It was stopped there, with no
final figures.

The tag memories carry their pins down to their lower edge, and the 2 um keep-out left the wires
from the lowest pins no room to turn before the first row of cells. ``macros.tcl`` now takes a
wider keep-out on a macro's pin side where the settings give ``pin_side_halo`` (4 um for the
bank), and ``detailed_route.tcl`` and ``eco.tcl`` bound the router's iterations
(``route_iterations``), so that a corner that does not close costs minutes, not a quarter of an
hour. ``eco.tcl`` routes the nets of any marker that the detailed route left before it extracts.
