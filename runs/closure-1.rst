closure-1: clock gating, the flush, and the first layouts of the reopened RTL
=============================================================================

The RTL was reopened for clock gating, the unexpected count and the flush (runs/rtl-freeze.rst).
This record covers the layouts of the reopened RTL at commits b5906a8 to d18175b, built by the
Makefile's route targets at six threads for the bank, four for the delivery partition and eight
for the top.

Clock gating
------------

Each partition was routed before and after gating with the same scripts. The "before" runs repeat
bank-route-5 and come close to delivery-route-5 (commit 17d2ce4 through the gating flow). Power is
from the delivery partition's design-bench workload, which the sign-off command also uses.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - bank before
     - bank-route-7
     - delivery before
     - delivery-route-6
   * - Cells at synthesis
     - 51,505
     - 39,918
     - 42,479
     - 30,518
   * - Cells routed
     - 59,847
     - 47,966
     - 51,730
     - 39,451
   * - Cell area, um2
     - 8,935.4
     - 8,084.3
     - 8,368.9
     - 7,180.3
   * - Clock buffers
     - 317
     - 807
     - 390
     - 1,012
   * - Clock gates, gated registers
     - 0
     - 93, 8,078
     - 0
     - 47, 9,209
   * - Setup slow / fast, ps
     - +39.1 / +153.4
     - +37.4 / +158.2
     - +18.1 / +136.0
     - +17.6 / +141.6
   * - Hold slow / fast, ps
     - +27.3 / +10.0
     - +30.1 / +11.1
     - +32.1 / +11.9
     - +29.8 / +10.1
   * - Gate enables, setup / hold, slow, ps
     - 
     - +123.8 / +150.3
     - 
     - +69.6 / +173.5
   * - Power, workload, mW
     - not run
     - not run
     - 65.91
     - 55.02

The top's own logic went from 53,335 cells to 48,074 at synthesis (commit 8bdcc7a, partitions as
black boxes), with 235 gates. The flush's key history and check queue add about 1,450 registers
to it.

Top routing: markers at the delivery partition's north pins
-----------------------------------------------------------

The first top route of the gated partitions (top-route-11) left 15 markers after detailed
routing, and 42 after the repair round, so extraction stopped::

    Cut Spacing  srcs: net:_017692_ net:_017756_  bbox = (263.5920, 179.0720) - (263.6160, 179.1040) on Layer V5
    Lef58EolKeepOut srcs: net:_017692_ net:_017756_ bbox = (263.6030, 179.0720) - (263.6050, 179.0720) on Layer M6
    [WARNING DRT-9910] 42 violations are left after 4 rounds; this call does not close the route.

Every marker lay on one M6 track, y = 179.088 um, between the vias of neighbouring verdict pins
(``dlv_key``, ``dlv_length``, ``dlv_desc``) on the delivery partition's north edge. The gated
partition is 167.40 um high against 185.22 um before, and its north edge then lies 24 nm above a
top-level M6 track, which runs through the pins' shapes; before, the nearest track was 52 nm below
the edge, as the south pins have theirs 16 nm above the bottom edge. The pin positions along the
edge were the same in both layouts (404 pins from x 36.3 to 112.2 um). The delivery partition's
floorplan now grows its height until the die is a whole number of M6 pitches within 8 nm (167.94
um), and top-route-12 routed with no marker.

Top clock tree: gated branches
------------------------------

top-route-12 met timing (+29.9 ps setup slow, +9.8 ps hold fast), but its own registers arrived
between 462.4 and 667.9 ps at the slow corner, over the 600 ps insertion delay and the 100 ps skew,
and it needed 8,245 hold cells (5.2% of the cell area). The tree builder ran on the sixth leaf's
net and on each clock gate's output net as separate trees, which it does not balance against one
another: the gated branches came up to 200 ps after the rest. The hold cells went to the final
select (1,895), the wildcard unit (1,254) and the flush unit (618), whose gated registers capture
from ungated ones.

``flow/htree.tcl`` now builds the top's register trees first, from the clock ports with the
partitions and memories off the core clock, so that the builder balances the gated branches, and
then the H-tree takes the tree's root in place of the registers. In top-route-13:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-route-12
     - top-route-13
   * - Top registers, slow, min / mean / max, ps
     - 462.4 / 562.4 / 667.9
     - 467.3 / 481.6 / 499.1
   * - Hold cells, share of cell area
     - 8,245, 5.21%
     - 1,981, 1.12%
   * - Clock buffers
     - 1,441
     - 811 at the tree stage
   * - Mean distance from a gate to its registers, um
     - 21.0
     - 1.9 at the tree stage
   * - Tap spread slow / fast, ps
     - 5.4 / 2.2
     - 5.1 / 2.8
   * - Setup slow / hold fast, ps
     - +29.9 / +9.8
     - +2.6 / +10.1

The die of top-route-12 and top-route-13 is 556.848 x 371.520 um (206,880 um2, ratio 1.50),
inside the locked goal of 209,130 um2, with the banks of bank-route-8 and the delivery partition
of delivery-route-7.

The setup margin at the top
---------------------------

The top's worst setup path in the flow is a host-write output, for example ``u_delivery`` to
``hwr_data[429]`` in top-route-10. The sign-off command read +30.1 ps for the same layout and
+55.95 ps on that path. The data arrival agrees within 0.2 ps (953.31 ps in the flow, 953.17 ps
in a session that reads the sign-off command's SS parasitics). The difference is the reference
register of the port budget, which the constraint helper ``at_mean_arrival`` picks as the
register nearest the mean clock arrival over the corners loaded in that session::

    flow:      u_ingress.now_seq[21]/CLK        late 1413.55  CRPR +20.20  required  953.75  slack  +0.44
    sign-off:  u_admission.stored_index[2]/CLK  late 1489.12  CRPR   0.00  required 1009.12  slack +55.95

The flow loads both corners and reads the constraints before any parasitics, while the sign-off
command loads one corner and reads them after extraction. Extracting again with the sign-off
command's via resistances and reading the constraints after the parasitics changed nothing
(+1.38 ps, reference ``u_admission.wild_count[4][0]``). The reference also moves with every
placement of the top's registers, which is part of the spread of placement slack between runs.
The register arrivals of top-route-13 spread 32 ps at the slow corner, as in top-route-10
(36 ps), and the flow's figure for these paths stays a few tens of ps below the sign-off
command's. Not yet done: timing these paths against a reference that the flow and the
sign-off command choose alike.
