top-place-2: outline from the synthesized partitions
=====================================================

The first outline, about 475 x 315 um, was sized for banks of 22,000 cells. The synthesized
bank has about 51,000 cells and 10,000 registers, the delivery partition 40,000 cells and the
top 51,500 cells. At the specification's 54% the bank needs 32,900 um2 of core and the
delivery partition 26,300 um2.

top-place-1 kept the die height and took the partitions at that size: banks of 229.4 x 146.9
um, a delivery partition of 138.2 x 195.5 um, a die of 618.6 x 318.1 um (aspect 1.95) and a
top region of 138.2 x 98.6 um. The top's 9,650 um2 of cells and 2,278 um2 of memories did not
fit in that region, so the placer spread the final select over the east channel and the south
strip. Its worst path crossed the die twice::

    u_select.key_same_previous$_DFF_P_/QN   (339, 248)       42.5
    rebuffer10013/Y                          (387, 162)      429.9
    load_slew17668/Y                         (384,  75)      543.5
    load_slew17788/Y                         (386,  85)     1255.1
    u_select.verdict_desc[111]$_DFFE_PP_/D   (471,  10)     1541.9   slack -657.7

The outline was then set for 3:2. The bank's die height became 173.88 um
(``die_height`` in ``flow/settings_tme_bank.tcl``), its width follows from its area, and the
delivery partition's die width became 148.608 um (``die_width``), the width of the centre
column. The die is 545.2 x 372.1 um (aspect 1.47) and the top region 148.6 x 166.6 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - top-place-2
   * - Die (um)
     - 618.6 x 318.1
     - 545.2 x 372.1
   * - Top region (um)
     - 138.2 x 98.6
     - 148.6 x 166.6
   * - Setup WNS (ps)
     - -657.7
     - -234.4
   * - Setup TNS (ps)
     - -1,076,826
     - -45,076
   * - SLVT share of the top's cells
     - 9.2%
     - 6.4%

Both runs time the partitions through timing views written from their placed databases
(bank-place-2 and delivery-place-1 for top-place-1, bank-place-3 and delivery-place-3 for
top-place-2), on ideal clocks. The top netlist of these runs holds no register on the APB
clock, so its settings were run without the APB chain, and the floorplan check fails on the
chain count (4 chains of 5). The remaining top paths are set by the RTL: the posting accept
(valid, registered ready and both raw resets) enables about 300 ingress registers and the
46-bit sequence increment (-234 ps), the ready inputs enter the delivery partition, whose
view carries its own ready fan-out (-222 ps at ``unx_ready``), and the key hash feeds the set
count and the admission decision in the same cycle (-106 ps). On the new outline the bank
(bank-place-3, a later netlist of 6,733 um2) reached -46.7 ps and -583 ps of TNS, with 317
gcells of overflow, taken up in ``bank-place-5.rst``.
