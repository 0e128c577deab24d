================================
Floorplan, clocking and power
================================

The engine is one flat block, ``rim``, in a strip between the decimation
filters (north) and the range FFT (south). This note derives the outline, the
macro and pin places, the clock and power structure, and the timing budgets
that the flow scripts in ``flow/`` implement. The function is in the
specification (Potomac-RIM interference mitigation engine); the ports and
their budgets are in the block interface note.

Outline
=======

The outline follows from the cell area at the Statement of Work's starting
utilisation of 47% and an aspect of 4:1 (Physical Requirements):

    core area = (standard-cell area + macro area) / 0.47, width = 4 x height

=========================================  =================  ==================
Item                                       Plan               Run P1
=========================================  =================  ==================
standard-cell area after scan replacement  0.62 mm2           1.786 mm2
macro area (4 x 150,100 + 4 x 96,270 um2)  0.985 mm2          0.985 mm2
core                                       3,700 x 920 um     4,853.76 x 1,213.38 um
=========================================  =================  ==================

``flow/outline.tcl`` computes the core from ``RIM_CELL_AREA_UM2`` and rounds it
to whole rows and sites; the die adds two rows of margin on each side. The
outline is fixed at RTL freeze from the frozen cell area.

Macros
======

The eight SRAMs sit in two rows along the long edges, so that the logic fills
one open channel between them and no signal has to cross a macro: the macros
block Metal1 to Metal4, and Metal5 runs only horizontally.

====================  ===========  ============  =================================
Macros                Edge         Orientation   Pins
====================  ===========  ============  =================================
west raw set A, B     west end     R0 / MX       face the channel (down / up)
bank 0, 1             north, centre  R0          face the channel
bank 2, 3             south, centre  MX          face the channel
east raw set A, B     east end     R0 / MX       face the channel
====================  ===========  ============  =================================

Each raw port's two macros face each other across its own logic; the four
banks face the butterflies across the centre channel, so the 128-bit
permutation each way stays inside the channel. Macros are flush with the core
edge, on the manufacturing grid, with a 20 um keep-out on the edges that face
logic (no rows under a macro or its keep-out). ``flow/plan.tcl`` finds each
macro by instance path and master.

The gaps between the raw macros and the banks (north and south) carry the
sample and residual pins. With the P1 core, each gap is about 540 um wide.

Pins
====

======================  ======  =============================================
Ports                   Edge    Place
======================  ======  =============================================
``smp_dat[63:0]``       north   west gap, over the west raw port
``smp_dat[127:64]``     north   east gap, over the east raw port
``smp_vld``             north   centre
``res_dat``, res_vld    south   mirrored as the sample bus
clocks, reset, ring in  west    centre of the edge
test inputs, scan_in    west    either side of the clocks, chain order
ring out, scan_out      east    centre of the edge
======================  ======  =============================================

Signals route on Metal2 to Metal5 (Metal1 for cell pins); pins are on Metal2
and Metal3. TopMetal2 is left to the SoC.

Clocks
======

``clk`` enters on the west edge and reaches every register and all eight
macros; ``ring_clk`` serves only the ring node beside the west edge. The
tree is built by CTS with clusters of at most 8 sinks (the kit's fanout limit
of 8 binds on clock nets too). The port registers at the four bus gaps lie up
to 2.4 mm from the clock entry, so their arrival must stay within 500 ps of
the mean register arrival (the sign-off limit with macros is 3% of the period
or 500 ps).

After the tree the sign-off SDC is read again with ``::clock_tree_built``, the
port budgets move to the measured mean arrival, and setup and hold are
repaired at both corners. SRAM inputs get 0.40 ns of extra hold margin
because their hold at the slow corner (about 1.0 ns on data and mask of the
512x64) exceeds that at the fast corner (design review DR-8).

Modes
=====

=======  ==================  =========================================================
Mode     Clocks              Case analysis
=======  ==================  =========================================================
func     clk 8.695 ns,       ``scan_en`` = 0, ``test_mode`` = 0
         ring_clk 40 ns
shift    both 40 ns          ``scan_en`` = 1, ``test_mode`` = 1
=======  ==================  =========================================================

The flow times the functional periods with ``scan_en`` and ``test_mode``
free, so that shift paths get hold repair too. Crossings between the clocks
are bounded by ``set_max_delay -ignore_clock_latency 8.695`` with a hold false
path on the same paths (design review DR-7).

Scan
====

Every flip-flop is replaced by its scan twin before the power grid is built
(the replacement fails on a flop without a twin). After global placement the
flops are stitched by location into seven chains on ``clk`` of equal length
(2,060 flops each in P1) and one on ``ring_clk``; no chain ends on a
synchroniser's first stage.

Power
=====

======================  =========  ============  ==========================
Layer                   Direction  Width, pitch  Role
======================  =========  ============  ==========================
Metal1                  rails      0.44 um       cell rows
Metal5                  horizontal 1.6 um, 25.2  over every macro, to its
                                                 Metal4 supply pins
TopMetal1               vertical   2.2 um, 75.6  block supply pins, straps
======================  =========  ============  ==========================

Metal5 straps run only over the macros: across the logic they run parallel to
the Metal1 rails and pdngen rejects them (PDN-0179). Static IR drop is limited
to 3% per rail; the SoC's own grid above the block adds its drop to the
block's, so the block is held to its 3% with the supply fed at its TopMetal1
pins.
