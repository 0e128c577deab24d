=================
Integration notes
=================

``rim`` is one hard block of 4,672.32 x 1,179.36 um in a strip between the
decimation filters to the north and the range FFT to the south, both of which
abut it. It contains eight SRAM macros along its long edges and runs on two
asynchronous clocks, ``clk`` at 115 MHz and ``ring_clk`` at 25 MHz. Port
behaviour, the register map and the outcome of requests that meet are in the
block interface note. These notes cover what the SoC needs to place, time,
power and test the block.

Views
=====

``make views`` builds the hand-off views from the final database and
sign-off's extracted parasitics (``VIEWS_SPEF_DIR``), in one OpenROAD session
per corner and mode. ``VIEWS_ODB`` selects another database, such as the ECO
variant's. The corners are slow (1.08 V, 125 C) and fast (1.32 V, -40 C).

=========================  ====================================  ==============================================
View                       File                                  Built from
=========================  ====================================  ==============================================
abstract LEF               ``rim.lef``                           ``write_abstract_lef`` in the slow session
Liberty, slow and fast     ``rim_slow.lib``, ``rim_fast.lib``    ``write_timing_model``, func mode, one corner
                                                                 loaded per session
SDC per mode and corner    ``rim_func_slow.sdc``,                the sign-off SDC read on the extracted layout
                           ``rim_func_fast.sdc``,                and written again with plain port delays
                           ``rim_shift_slow.sdc``,
                           ``rim_shift_fast.sdc``
netlist                    ``rim.v``                             ``write_verilog``, scan stitched, without fill
                                                                 and tap cells
SPEF                       ``rim_slow.spef``, ``rim_fast.spef``  sign-off's extraction, copied
GDS                        ``rim.gds``                           the flow's final GDS, copied, without metal
                                                                 fill
=========================  ====================================  ==============================================

The LEF and the two Liberty files are committed under ``views/``, and the
other views come from the build. The committed files are release 1.4's,
written from its final database with sign-off's extraction, and ``make
signoff`` of run R6 rebuilt them byte for byte.
``make views-check`` compares the port slacks of the Liberty views with flat
timing of the block at slow and fast, with a tolerance of 0.060 ns. In run R6
the largest difference is 0.039 ns (``res_dat[101]`` setup at slow), and
every bus reads within that at both corners.

Every port drives or is driven by one buffer placed at its pin, so a data
input presents at most 11 fF to the SoC and the clock inputs 17.8 fF
(``clk``) and 18.0 fF (``ring_clk``) at slow.

Notes on the views:

* The block's SDC counts each port budget from the mean clock arrival at the
  block's registers. Sign-off picks the register whose clock arrival is
  nearest the mean and names its clock pin with ``-reference_pin``. Because a
  pin inside the block means nothing at the SoC, ``make views`` resolves each
  reference into a plain number at each corner. The arrival at the reference
  register is added to input delays and taken from output delays, so all
  delays count from the clock port. The header of each SDC lists the
  reference pins with their early and late arrivals.
* The LEF blocks Metal1 to Metal5 over the whole block. On TopMetal1 it
  carries only the supply straps, as pins. TopMetal2 is left free.
* Setup and hold arcs of the Liberty carry the block's 5% derates, because
  ``write_timing_model`` leaves derates out. The arcs of ``rst_n`` and all
  delay arcs stay nominal and take the SoC's derates. Each Liberty is written
  with only its corner loaded, because with several corners loaded the fast
  view takes the slow clock-to-output and hides hold misses at the SoC.

Pins and budgets
================

Pins are on Metal2 on the north and south edges and on Metal3 on the east and
west edges. The west and east pins stand in the order given, from the bottom
up.

==============================================  =====  ======================  ==========================
Ports                                           Edge   Place                   Budget, func
==============================================  =====  ======================  ==========================
``smp_dat[63:0]``                               north  west gap                3.5 ns input
``smp_vld``                                     north  centre gap              3.5 ns input
``smp_dat[127:64]``                             north  east gap                3.5 ns input
``res_dat[63:0]``, ``res_vld``,                 south  as the sample bus       3.5 ns output
``res_dat[127:64]``
``scan_in[3:0]``, ``ring_in_vld``,              west   between the raw macros  20 ns on the ring, half
``ring_in_dat[7:0]``, ``clk``, ``ring_clk``,                                   the period on scan and
``rst_n``, ``scan_en``, ``test_mode``,                                         test ports
``scan_in[7:4]``
``scan_out[3:0]``, ``ring_out_vld``,            east   between the raw macros  20 ns on the ring, half
``ring_out_dat[7:0]``, ``scan_out[7:4]``                                       the period on scan ports
==============================================  =====  ======================  ==========================

The gaps lie between the raw macros and the dechirp banks on each long edge,
and between the two bank columns for the valids. ``rst_n`` is bounded by a
``set_max_delay`` of 8.695 ns and has no hold check. Sign-off assumed an
``sg13g2_buf_8`` on each clock port, an ``sg13g2_buf_2`` on the other inputs
and 10 fF on each output.

Clocks
======

Both clocks enter on the west edge, and each pin drives one sg13g2_buf_16
placed at the core edge beside it. ``clk`` reaches the core registers, the 160
clock gates and the eight macros through a buffered trunk along the channel
centre and 16 taps, 8 columns by 2 rows of 582 x 582 um, with the tree
builder's trees below each tap and each gate (block plan, Clocks).
``ring_clk`` reaches only the 630 registers of the ring node, which the
placer puts 0.4 to 1.45 mm from the west edge. Clock nets
drive at most 8 sinks. The port budgets count from the mean register
arrival, so the SoC balances its clocks to the mean insertion below.

The table holds release 1.4's figures, measured by ``make measure`` on its
final database with sign-off's extracted parasitics (``runs/measure_r4.txt``;
run R6 gave the same reports).

========  =====  ======  ======  ========  ========  ========  ========
Clock     Mode   Corner  Sinks   Min, ns   Mean, ns  Max, ns   Spread, ns
========  =====  ======  ======  ========  ========  ========  ========
clk       func   slow    13,217  2.918     3.520     4.406     1.488
clk       func   fast    13,217  1.288     1.527     1.890     0.602
clk       shift  slow    13,217  2.918     3.520     4.406     1.488
clk       shift  fast    13,217  1.288     1.527     1.890     0.602
ring_clk  func   slow    630     1.162     1.225     1.294     0.132
ring_clk  func   fast    630     0.532     0.563     0.594     0.062
ring_clk  shift  slow    630     1.162     1.225     1.294     0.132
ring_clk  shift  fast    630     0.532     0.563     0.594     0.062
SRAM clk  both   slow    12      2.740     -         3.372     -0.779 to -0.148 from the clk mean
SRAM clk  both   fast    12      1.189     -         1.445     -0.339 to -0.082 from the clk mean
========  =====  ======  ======  ========  ========  ========  ========

Insertion is measured at the register clock pins, and spread is max minus
min. The SRAM clock pins are placed at least 0.3 ns ahead of the register
mean at slow on purpose (block plan, SRAM read path); in release 1.4 the
nearest is 0.148 ns ahead, because most registers now arrive late through
their clock gates. The 393 port registers lie within 0.358 ns of their
clock's mean at slow and 0.159 ns at fast, against a limit of 3% of the
period or 500 ps. The flow's
clock-tree report gives larger skews, because ``report_clock_skew`` counts
uncertainty and reconvergence. The clock pins present 17.8 fF (``clk``) and
18.0 fF (``ring_clk``) in the slow Liberty, the inputs of their pin buffers.

The two clocks are asynchronous. Each crossing is a toggle handshake inside
the block, and the hand-off SDC bounds it with
``set_max_delay -ignore_clock_latency`` of one core period.

Power
=====

VDD and VSS are the only supplies. The SRAM supplies ``VDD!`` and
``VDDARRAY!`` join VDD, and ``VSS!`` joins VSS, inside the block. The block's
supply pins are its TopMetal1 straps (61 VDD and 62 VSS pin shapes), and
the SoC reaches them from TopMetal2.

=========  ==========  ====================  ==========================================
Layer      Direction   Width, pitch          Role
=========  ==========  ====================  ==========================================
Metal1     rails       0.44 um               cell rows
Metal5     horizontal  1.6 um, 25.2 um       over each macro only, to its Metal4 supply
                                             pins
TopMetal1  vertical    2.2 um, 75.6 um       supply pins and straps, one pair per pitch
=========  ==========  ====================  ==========================================

Static IR drop with ideal supplies at the TopMetal1 pins was 0.103% (1.24 mV)
in sign-off run R6, against a limit of 3% per rail.
The drop in the SoC's grid adds to this. Power in the workload bench was
57.83 mW in the same run (clock network 23.66 mW, sequential 19.52 mW, macros
7.42 mW).

Reset
=====

``rst_n`` is asserted asynchronously and released synchronously in each
domain through ``rim_rst_sync`` (``u_rst_core`` on ``clk``, ``u_rst_ring`` on
``ring_clk``), two flops each. It must be held low for at least 120 ns, three
``ring_clk`` periods, which covers both synchronisers and the handshakes. Each
domain leaves reset after the second edge of its clock that follows the
release, and the two domains may do so in either order. In ``test_mode`` both
synchronisers pass ``rst_n`` straight through, so ``rst_n`` resets all flops
directly and must be held high while shifting.

Scan
====

All flip-flops are scan flops in eight chains. Chain *k* runs from
``scan_in[k]`` to ``scan_out[k]``. Within each chain the flops are ordered
by clock leaf after the tree (``flow/scan_order.tcl``). The lengths are
those of run R6, checked by ``make scan-flush`` on its final netlist.

=======  ============  ===============
Chains   Clock         Flops per chain
=======  ============  ===============
0 to 6   ``clk``       1,888 or 1,889
7        ``ring_clk``  630
=======  ============  ===============

Shift runs with ``scan_en`` = 1 and ``test_mode`` = 1, both clocks at 25 MHz.
``scan_en`` drives the scan enable of the flops and the test enable of the
clock gates (``sg13g2_slgcp_1``), so all gated clocks run in shift. The flow
stitches the flops by location after global placement, and no chain ends on
the first stage of a synchroniser. The macros are not in the chains. No mode
times ``test_mode`` = 1 with ``scan_en`` = 0, so scan capture is not timed.

SRAM test pins
==============

The macros' BIST pins are tied inside the block and none reaches a port, so
the macros cannot be tested by BIST through the block. With ``A_BIST_EN`` and
``B_BIST_EN`` low the macros use their functional inputs. ``A_DLY`` and
``B_DLY`` are tied high as the kit's datasheet asks.

=========================================  ===============================  ===============================
Pins                                       Raw buffers, 512x64 single port  Dechirp banks, 256x32 two port
=========================================  ===============================  ===============================
``A_DLY``, ``B_DLY``                       1                                1
``*_BIST_EN``, ``*_BIST_CLK``,             0                                0
``*_BIST_MEN``, ``*_BIST_WEN``,
``*_BIST_REN``
``*_BIST_ADDR``, ``*_BIST_DIN``,           0                                0
``*_BIST_BM``
``A_BM``                                   all 1, whole-word writes         all 0, port A only reads
``B_BM``                                   -                                all 1, whole-word writes
``A_WEN``, ``A_DIN``                       functional                       0, port A only reads
``B_REN``                                  -                                0, port B only writes
``B_DOUT``                                 -                                open
=========================================  ===============================  ===============================

The raw buffers are ``u_west/u_raw_a/u_mem``, ``u_west/u_raw_b/u_mem``,
``u_east/u_raw_a/u_mem`` and ``u_east/u_raw_b/u_mem``. The banks are
``u_fft/u_bank0/u_mem`` to ``u_fft/u_bank3/u_mem``.

Metal fill and density
======================

The block is handed over without metal fill (``USE_FILL`` is 0 in the flow).
The SoC fills the whole chip, the block area included, and checks the density
rules on the filled chip. The block's own DRC does not check density (sign-off
notes that density was not checked). Fill at chip level covers the block and the seams where it abuts
its neighbours uniformly, and it lets the block's routed database be changed
by an ECO without removing fill first. In run P5e the ECO wires ran over fill
that was kept in the routed database and gave 205 routing shorts, 16 LVS
shorts and 775 fill spacing markers.

The block's timing is signed off from an extraction without metal fill. The
SoC's fill should therefore follow the kit's usual fill rules, which keep fill
away from wires (rules M2Fil.c to M5Fil.c, 0.42 um). If the SoC's flow
extracts fill, the block must be timed again with it.

What the SoC must keep
======================

* TopMetal2 over the block free of everything but the supply grid that lands
  on the block's TopMetal1 pins.
* The abutting neighbours within their 3.5 ns budgets on ``smp_*`` and
  ``res_*``, counted from the block's mean ``clk`` arrival.
* ``rst_n`` low for at least 120 ns, and ``scan_en`` and ``test_mode`` static
  outside test.
* Fill by the kit's usual rules, with the block timed again if the fill is
  extracted.

Bring-up
========

1. Release ``rst_n``. The block starts with the reset configuration.
2. Write THR, FLOOR_MIN, FLOOR_SHIFT and the eight SLOPE registers over the
   ring if other values are wanted, then write 0x0001 to APPLY. The committed
   set takes effect at the next accepted chirp.
3. Start the sample stream. The first residuals leave two chirp intervals
   after the first chirp's sample 0.
4. Read the status counters at 0x10 to 0x1F. They are copied every 1,024
   core cycles.

The residual bus is silent until the first chirp is two intervals old, and
again after a reset. ``res_vld`` follows the input strobe pattern, so the
range FFT must not take a low ``res_vld`` inside a chirp as an error.
