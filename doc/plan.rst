==========
Block plan
==========

The engine is one flat block, ``rim``, in a strip between the decimation
filters to the north and the range FFT to the south. It holds eight SRAM
macros, a stream of 128-bit samples that enters on the north edge and leaves
on the south edge, and an engine in the channel between the macros. The sizes
and margins below follow from the Statement of Work and the frozen RTL, and
the flow scripts implement them. The function is defined in the specification
(Potomac-RIM interference mitigation engine), and the ports and their budgets
in the block interface note.

Outline
=======

The outline follows from the cell area at the Statement of Work's starting
utilisation of 47% and an aspect of 4:1 (Physical Requirements)::

    core area = (standard-cell area + macro area) / 0.47
    width     = 4 x height

=========================================  ==========  ====================  ====================
Item                                       Plan        Run P1                RTL freeze, run P4
=========================================  ==========  ====================  ====================
standard cells after scan replacement      0.62 mm2    1.786 mm2             1.570 mm2
macros (4 x 150,100 + 4 x 96,270 um2)      0.985 mm2   0.985 mm2             0.985 mm2
core, um                                   3,700 x     4,853.76 x 1,213.38   4,656.96 x 1,164.24
                                           920
die, um                                    -           -                     4,672.32 x 1,179.36
=========================================  ==========  ====================  ====================

The core is rounded to whole rows and sites. The die adds two rows (7.56 um)
above and below the core and 7.68 um at each end for the pins' escape. The
outline was fixed at RTL freeze from run P4's cell area and has not changed
since. Run P5 placed 1,908,620 um2 of standard cells in it, a utilisation of
53.38% with the macros (``make measure``).

Macros
======

The eight SRAMs sit in two rows along the long edges, so that the logic fills
one open channel between them and no signal has to cross a macro. The macros
block Metal1 to Metal4, and Metal5 runs only horizontally.

====================  ==============  ===========  ====================
Macros                Column          Orientation  Pins
====================  ==============  ===========  ====================
west raw set A, B     west end        R0 / MX      face the channel
bank 0, 2             left of centre  R0 / MX      face the channel
bank 1, 3             right of        R0 / MX      face the channel
                      centre
east raw set A, B     east end        R0 / MX      face the channel
====================  ==============  ===========  ====================

R0 is the top row and MX the bottom row. Each raw port's two macros face each
other across its own logic, and the four banks face the butterflies across
the centre channel, so the 128-bit permutation each way stays inside the
channel. Macros are flush with the core edge, on the manufacturing grid, with
a 20 um keep-out on the edges that face logic. No rows lie under a macro or
its keep-out.

The two raw macros (784.48 um wide) and the two bank columns (702.83 um) leave
three equal gaps along each long edge for the bus pins. At the frozen core
each gap is::

    (4,656.96 - 2 x 784.48 - 2 x 702.83) / 3 = 560.8 um

of which 520.8 um lies outside the keep-outs. The floorplan stops if a gap
falls below 200 um.

Pins
====

======================  ======  ===================================================
Ports                   Edge    Place
======================  ======  ===================================================
``smp_dat[63:0]``       north   west gap, over the west raw port
``smp_vld``             north   centre gap, between the bank columns
``smp_dat[127:64]``     north   east gap, over the east raw port
``res_*``               south   mirrored from the sample bus
ring in, clocks, reset  west    between the raw macros, test controls beside the
and test controls               reset, ``scan_in[3:0]`` below and ``scan_in[7:4]`` above
ring out                east    between the raw macros, ``scan_out[3:0]`` below and
                                ``scan_out[7:4]`` above
======================  ======  ===================================================

Pins are on Metal2 on the north and south edges and on Metal3 on the east and
west edges, spread evenly over their interval and centred on routing tracks.
The scan pins stand in chain order from the bottom up, as the chains are
stitched in bands. Signals route on Metal2 to Metal5, with Metal1 for cell
pins. TopMetal2 is left to the SoC.

Clocks
======

``clk`` enters on the west edge at y = 674 um and reaches about 2,350 ungated
registers, 160 clock gates with 10,900 registers behind them and 12 SRAM clock
pins, spread over the whole 4,657 um strip. ``ring_clk`` serves only the ring
node (630 registers, placed 0.4 to 1.45 mm from the west edge) and keeps the
tree builder's own tree. Both pins drive one buffer each, so the SoC sees one buffer input per
clock (about 18 fF at slow).

The release 1.0 tree was the tree builder's own: rooted at the core centre,
with the root net reaching back 2.3 mm to the west pin and sg13g2_buf_16
stages every 190 um, 24 stages deep at the ends. It gave 3.0 ns of insertion
and 0.68 ns of spread at slow, and its gated branches came 0.3 to 0.5 ns after
the ungated registers beside them.

Structure
---------

``flow/clock_trunk.tcl`` builds a trunk and 16 taps ahead of the tree builder,
found by query from the sinks of ``clk`` and the core outline. The tree
builder then runs only below the taps, below each clock gate and on
``ring_clk``. After the tree, ``flow/post_cts.tcl`` places the gates and the
SRAM clock pins in their branches and pads the early taps.

=============  ==========================================  ========  ==========================
Level          Place                                       Buffers   Drives
=============  ==========================================  ========  ==========================
pin buffer     core edge beside the pin                    1         the line
line           channel centre, west edge to core centre,   2         the root
               2,412 um, repeaters 804 um apart
root           core centre, x = 2,336 um                   1         two halves
half           x = 1,172 and 3,500 um                      2         two quarters each
quarter        x = 590, 1,754, 2,918 and 4,082 um          4         four taps each
tap            centre of each 582 x 582 um region,         16        tree builder below
               8 columns by 2 rows
feed           beside a tap, driven by the half or root    varies    up to 8 deep clock gates
               net above the tap's quarter node
pad            in front of an early tap, feed or           varies    the tap, feed or roots
               ungated tree root
=============  ==========================================  ========  ==========================

Every trunk and feed cell is sg13g2_buf_16 and every pad sg13g2_buf_4. The
repeaters stand at most 1,200 um apart. From the root every branch to a tap
has the same length (1,164 + 582 + 582 um), so the taps are balanced by
construction and differ only in the depth of the tree below them. A path
from the pin to a tap passes 7 buffers: the pin buffer, two line repeaters,
the root, a half, a quarter and the tap. The columns follow the data flow along the strip:

- columns 0 and 7 hold the raw macros and their fill and drain logic
  (77 to 154 sinks a tap),
- columns 1 and 6 hold the rest of each raw port and the west and east bus
  gaps (360 to 900 sinks),
- columns 2 to 5 hold the bank columns, the butterflies, the CORDIC and the
  engine around the centre gap (430 to 1,300 sinks).

Clock nets route on Metal2 to Metal5 like signals. The kit's technology LEF
gives those layers the same sheet resistance (0.103 ohm/sq), so no layer is
kept for the clock (design review C-8).

Insertion and spread
--------------------

At slow a sg13g2_buf_16 stage takes about 0.11 ns with a short load. With
the stock clock wire values a 1,164 um segment took 0.53 ns in the trials,
but sign-off's extraction of release 1.0 gave its 1.13 mm root net only
0.07 ns of wire, so the tree is built and timed with the platform's Metal4
and Metal5 wire values, which come close to that extraction. Below a tap,
100 to 1,300 sinks get clusters of 8 and a binary tree of 4 to 7 levels.

Three steps follow after the tree:

- Each clock gate's CLK pin moves up its branch, no higher than its tap, to
  arrive the gate's own insertion (0.54 to 1.12 ns, the gate and its tree)
  ahead of its tap's ungated mean (``flow/clock_gates.tcl``). A gate that
  cannot get early enough below the tap (the queue gates of each raw port,
  the engine's context gate) moves to a feed beside the tap, one trunk level
  higher, padded to the target.
- Each SRAM clock pin later than 0.3 ns before the register mean moves up its
  branch, no higher than its tap (``flow/sram_clock.tcl``, see SRAM read
  path).
- Ungated tree roots of a tap whose gated registers still lag get pads, and
  each tap whose registers arrive, on the mean, a whole pad delay (0.125 ns)
  or more ahead of the latest tap gets that many pads, its feeds too
  (``flow/clock_balance.tcl``).

Pads only add delay, so the mean insertion is the latest tap's: the trunk to
that tap's output plus its own tree. In trial T10 the trunk gave about 1.6 ns
to the tap outputs and the deepest tap about 0.8 ns below, for a mean of
about 2.4 ns with the Metal4 and Metal5 values. What is left of the spread
is the tree builder's skew inside a tap (about 0.15 ns), up to half a pad
delay between taps and between gated and ungated branches, and the routed
wire, about 0.3 ns in all. The port registers at the bus gaps lie in columns
1 to 6 and must come within 3% of the period (0.261 ns) of the mean.

As built in release 1.1 (run D2, rebuilt by R1), with sign-off's extraction
at slow in func:

==================================  ==========  ==============
Figure                              Derived     Release 1.1
==================================  ==========  ==============
``clk`` mean insertion, ns          about 2.4   2.436
``clk`` spread, ns                  about 0.3   0.484
SRAM clock lead on the mean, ns     >= 0.3      0.36 to 0.67
Port registers from the mean, ns    <= 0.261    0.220
==================================  ==========  ==============

The spread's top end is the window gate of ``u_west/u_det1``, which shares a
feed and its pads with eight queue gates of deeper own insertion. Run D3
grouped feeds by own insertion and reached 0.402 ns, and with sg13g2_buf_4
leaf buffers and no dummy loads cut the clock network from 57.89 to 33.13 mW,
at a mean of 2.469 ns (run record D3); its flow is not release 1.1's. Run
D4 kept D3's tree and brought ``ring_clk``'s back to sg13g2_buf_16: ``clk``
2.449 ns mean and 0.402 ns spread, ``ring_clk`` 1.179 and 0.213 ns, clock
network 33.22 mW (run record D4); its flow and views are release 1.2's,
which run R2 rebuilt from a clean checkout (run record R2).

After the tree the sign-off SDC is read again with ``::clock_tree_built``, so
the port budgets move to the measured mean arrival, and setup and hold are
repaired at both corners. SRAM inputs get 0.20 ns of extra hold margin in the
flow's repair, because their hold at the slow corner (about 1.0 ns on data
and mask of the 512x64) exceeds that at the fast corner (design review DR-8).
Release 1.0 used 0.40 ns and kept +0.39 ns of extracted hold slack at fast
and +0.94 ns at slow on those pins, so half of it was spent on delay cells
that no SRAM input needed (design review C-9).

SRAM read path
==============

The SRAM read is the tightest path class in the block. At the slow corner the
512x64 macro's A_CLK to A_DOUT delay is 6.42 to 6.66 ns (Liberty, by input
slew and load), against a period of 8.695 ns less 0.26 ns of uncertainty and
0.33 ns of flop setup. With the 5% late derate on the macro delay that
leaves about 1.1 ns for wire, skew and the register's clock arrival. Two
measures keep that margin:

- Each read-data register is placed in the rows in front of its A_DOUT pin
  before global placement and held there through it (``flow/sram_regs.tcl``,
  384 registers). The A_DOUT net is then a wire of about 25 um across the
  keep-out. In run P5 the registers were placed near their fan-out, up to
  several hundred um away, and 21 A_DOUT pins were over the macro's 64 fF
  limit.
- The SRAM clock pins arrive 0.3 ns before the mean register arrival at slow
  (``RIM_SRAM_CLOCK_LEAD``). After the tree, ``flow/sram_clock.tcl`` moves
  each SRAM clock pin up its branch to the nearest buffer that arrives early
  enough and removes the leaf and delay buffers left without sinks. An early
  macro clock costs only the macro inputs, which have 4.6 ns of setup slack
  or more, and it helps their hold, which is long at slow (about 1.0 ns on
  the 512x64 data and mask pins).

========================================  ==========  ==========
Raw SRAM read, worst setup slack (ns)     Run P4      Run P6
========================================  ==========  ==========
Placement, ideal clocks                   +0.14       +1.31
After the tree, placement parasitics      -           +1.19
SRAM clock against the register mean      -0.31 to    -0.41 to
                                          +0.18 (P5)  -0.26 (P6e)
========================================  ==========  ==========

The slack figures come from ``make paths`` on the placed and clock-tree
databases. The clock offsets come from ``make measure`` at slow with
sign-off's extraction, on P5 and on P6e (the routed P6 after the ECO stage).
At fast the P6e offsets are -0.17 to -0.14 ns.

Modes
=====

=======  ==========================  ======================================
Mode     Clocks                      Case analysis
=======  ==========================  ======================================
func     clk 8.695 ns, ring_clk      ``scan_en`` = 0, ``test_mode`` = 0
         40 ns
shift    both 40 ns                  ``scan_en`` = 1, ``test_mode`` = 1
=======  ==========================  ======================================

The flow times the functional periods with ``scan_en`` and ``test_mode``
free, so that shift paths get hold repair too. Crossings between the clocks
are bounded by ``set_max_delay -ignore_clock_latency 8.695`` with a hold false
path on the same paths (design review DR-7).

Scan
====

Each flip-flop is replaced by its scan twin before the power grid is built,
and the replacement fails on a flop without a twin. After global placement
the flops are stitched by location into seven chains on ``clk`` of equal
length and one on ``ring_clk``. No chain ends on the first stage of a
synchroniser. Run P5 has 1,886 or 1,887 flops in each ``clk`` chain and 630
in the ``ring_clk`` chain.

Power
=====

======================  ==========  ==============  ===============================
Layer                   Direction   Width, pitch    Role
======================  ==========  ==============  ===============================
Metal1                  rails       0.44 um         cell rows
Metal5                  horizontal  1.6 um, 25.2    over each macro, to its Metal4
                                    um              supply pins
TopMetal1               vertical    2.2 um, 75.6    block supply pins, straps
                                    um
======================  ==========  ==============  ===============================

Metal5 straps run only over the macros. Across the logic they would run
parallel to the Metal1 rails, and pdngen rejects them (PDN-0179). The 25.2 um
pitch puts two crossings of each net over the 39 um ``VDD!`` and 84 um
``VDDARRAY!`` pin sections of the macros. The macro grid has no halo, because
a halo also strips the Metal1 via stacks of the first rail beyond the
keep-out and leaves that rail fed from one end.

Static IR drop is limited to 3% per rail. The SoC's grid above the block adds
its drop to the block's, so the block is held to 3% with the supply fed at its
TopMetal1 pins.

Size
====

Run P2's synthesis (hierarchical, ABC area script, Booth multipliers, commit
``bcac0c0``), cells without buffers and ties:

==========================================  =========  ==============  ===============  ==============
Unit                                        Instances  Cells, 4 lanes  Area um2 x 1000  Cells, 2 lanes
==========================================  =========  ==============  ===============  ==============
rim_dechirp                                 1          19,919          248              12,312
rim_rawport                                 2          10,691          230              10,691
rim_fft_bfly                                2          10,470          131              4,976
rim_cmac                                    1          9,111           115              9,111
rim_newton                                  1          7,615           96               7,615
rim_cordic                                  1          6,821           124              6,795
rim_eng                                     1          6,464           124              7,051
rim_seq                                     1          5,013           88               5,016
rim_envdet                                  4          3,705           69               3,699
rim_ring                                    1          2,205           63               2,205
rim_fft, rim_fft_peak, twiddles             1          4,441           57               3,682
SRAM wrappers, pipes, gates, synchronisers  94         2,052           1,054            2,052
total                                                  89,214                           75,912
==========================================  =========  ==============  ===============  ==============

``FFT_LANES`` is 4. Two lanes come nearer the Statement of Work's estimate of
about 32,000 cells, but they need 5,467 engine cycles a chirp (bench
``workload`` at two lanes), so they clear a burst only every second chirp.
Four lanes are the only count that meets one burst per chirp. In run P6 the
RTL synthesises to 85,940 logic cells (sign-off's size check, buffers and
ties aside), 2.7 times the estimate and within the locked ceiling of 96,000
(1.5 times 64,000).

Newton window
=============

The Newton iterations fit the interferer's phase over a window of N samples
that lies inside the interfered range of Li samples. Each N needs its own
constant inverse matrix (specification, Newton iterations), so only a few
lengths are used. The specification's rule takes N = 32 from Li = 32, 24 from
Li = 24, 16 from Li = 16, and 8 below.

The lengths were chosen on the bit-exact model (``python3 model/study.py``).
The run places one interferer of 2 to 127 samples in a 512-sample chirp
with three target tones and 40 LSB rms of noise per component, at amplitudes
8000 and 16000, with slopes on the reset grid, midway between its points and
below it.
It gives 2,640 cases, of which 2,012 reach the engine. Suppression is the
interference power over ``[start, end]`` before the engine over that after
it, as median and 10th percentile in dB:

=======  =====  =======  =======  =======  =======  =======
Li       cases  N = 8    N = 16   N = 24   N = 32   rule
=======  =====  =======  =======  =======  =======  =======
8-15     435    8 / 5    -        -        -        8 / 5
16-23    292    10 / 6   10 / 6   -        -        10 / 6
24-31    285    8 / 2    13 / 7   14 / 11  -        14 / 11
32-39    229    7 / 1    12 / 5   15 / 7   15 / 11  15 / 11
40-63    398    3 / 0    12 / 5   14 / 2   13 / 1   13 / 1
64-95    216    1 / 0    4 / 1    13 / 0   14 / 0   14 / 0
96-128   157    0 / 0    1 / 0    3 / 0    10 / 0   10 / 0
=======  =====  =======  =======  =======  =======  =======

From the table:

* Below Li = 16 only N = 8 fits.
* From Li = 16, N = 16 matches N = 8 on all slopes and gains 1 dB in the
  worst decile on grid slopes (10 / 7 against 10 / 6).
* From Li = 24, N = 24 gains 1 dB median and 4 dB worst decile over N = 16.
* From Li = 32, N = 32 keeps 15 / 11 where N = 24 drops to 15 / 7, so the
  step to 32 is taken at Li = 32 and not later.
* From Li = 64, N = 32 is needed. N = 24 loses 1 to 7 dB median. A window of
  48, run in the model only, gains 1 to 2 dB median on grid slopes but loses
  5 to 10 dB on all slopes, so 32 is the longest window.

The worst decile from Li = 40 is set by the slopes midway between grid points,
not by the window. On grid slopes alone the rule gives 14 / 9, 16 / 13 and
16 / 10 dB in the three longest bands. The midpoint slopes are a known
weakness of the reset grid (design review P-8).
