==============================
Piapiac-PPR integration notes
==============================

The block ``ppr`` is placed in the chip as one hard macro on IHP SG13G2. It has two clocks, the
compute clock ``clk`` (120.24 MHz) and the asynchronous AHB-Lite clock ``ahb_hclk`` (50 MHz),
signal pins on all four edges and its supply pins on TopMetal2. These notes give what the chip
needs around it. The ports, registers and bus behaviour are in the interface document, and the
function, timing budget and resets in the specification.

Every figure below comes from the build of release 2.1 (commit dd9e915), that is its final
layout and its sign-off at level ``ppr``, except where the text names another release.
``make integration-figures`` prints the outline, pins, straps, strap currents, IR share, clock
arrivals, reference registers and port windows from the final layout and sign-off output of the
current build, so that the tables can be renewed from a later run.

Release 2.1
===========

Release 2.1 differs from release 2.0 only in the last timing repair on the routed layout, which
now also times the compute reset's assertion into the clock-gate enables (specification,
section Compute reset). It resized 16 cells in its first round, where release 2.0's resized 7.
The die, core, pins, supply straps, SRAM places, function, register map and bus behaviour are
release 2.0's. The netlist, GDS, SPEF, Liberty models and SDCs change, and so does the ``clk``
reference register of the port delays at every corner, so the chip must take release 2.1's
views. The tables below are renewed with ``make integration-figures`` from release 2.1's build.
Against release 2.0 the mean clock arrivals differ by up to 3 ps, one strap current by 1 uA
and the drop on VSS by 0.01 mV, while the outline, pins, straps and port windows are the same.

Release 2.0
===========

Release 2.0 is a full-mask revision of the block. For the chip it keeps release 1.1's die and
core, every pin with its place and order, the SRAM places and the supply straps on TopMetal2,
so a floorplan made for release 1.1 or 1.2 holds. The function is release 1.2's, with the
inclusive peak threshold, and the register map, reset values and bus behaviour are unchanged.

Inside, every cell is placed and routed again. The block now carries 45 clusters of spare cells
for later fixes in the metal layers, shares its tie cells, and decodes configuration writes as
it captures them, which moves its worst setup path elsewhere. The netlist, GDS, SPEF, LEF
abstract (pin antenna areas), Liberty models, SDCs, power and clock arrivals therefore all
change, and the chip must take release 2.0's views. The scan chains hold the spare flops, so
the chain lengths change (eight chains of 836 x 6, 835 and 100 flops at placement, chain 7 on
``ahb_hclk``). The outline, pins and straps are release 1.1's and 1.2's unchanged.

Release 1.2
===========

Release 1.2 changes one rule of the function. A channel now flags a peak when the filter
output reaches its PEAK_THRESHOLD (y[m] >= PEAK_THRESHOLD), where release 1.1 flagged it only
above the threshold. The register keeps its address and reset value. Software that wants
release 1.1's behaviour writes the threshold one higher, which serves for thresholds up to
16382, and a threshold of 16383 no longer turns peak finding off (interface document, section
Registers).

The change was made as an ECO on release 1.1's routed layout. It removed 18 gates in the lane
logic and routed 63 nets again, deleted nets included. The outline, the pins, the LEF abstract
and the supply straps are those of release 1.1, and so are the clock tree and the placement of
every remaining cell, so a floorplan made for release 1.1 holds. The netlist, GDS, SPEF,
Liberty models and SDCs have changed, and the chip must take these views of release 1.2 again.
The SDCs now come as one file per mode and corner (section Hand-off views).

Outline and pins
================

.. list-table:: Outline of release 2.1
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - die
     - 0, 0
     - 1,852.32, 1,234.88
     - 1,852.32 x 1,234.88
   * - core
     - 33.12, 22.68
     - 1,819.20, 1,213.38
     - 1,786.08 x 1,190.70

Release 1.0 had a die of 1,891.20 x 1,260.80 um. Release 1.1 kept the core's south-west
corner, the SRAM columns and the strap heights, but its pins kept only their edges and order.
They were spread over the shorter core, so most of them moved, and only the AHB pins on the
north edge and bit 0 of ``adc_data`` and ``trig_data`` stayed where they were in release 1.0.
Releases 1.2, 2.0 and 2.1 keep release 1.1's outline and pins unchanged.

Every signal pin touches the die edge. Pins on the south and north edges are Metal2 shapes of
0.2 x 1.0 um, and pins on the east and west edges are Metal3 shapes of 1.0 x 0.2 um. Positions
along the edge are pin centres, measured from the die's lower left corner (x on the south and
north edges, y on the east and west edges).

.. list-table:: Signal pins (release 2.1)
   :header-rows: 1

   * - Pins
     - Direction
     - Edge
     - Layer
     - Count
     - Span along the edge (um)
   * - ``adc_data``
     - in
     - south
     - Metal2
     - 216
     - 37.44 to 1,814.88
   * - ``clk``
     - in
     - south
     - Metal2
     - 1
     - 924.96
   * - ``adc_strobe``
     - in
     - south
     - Metal2
     - 1
     - 927.84
   * - ``trig_data``
     - out
     - east
     - Metal3
     - 252
     - 25.20 to 1,210.86
   * - ``trig_strobe``
     - out
     - east
     - Metal3
     - 1
     - 618.24
   * - ``ahb_hresp``, ``ahb_hreadyout``
     - out
     - north
     - Metal2
     - 2
     - 1,107.36 to 1,109.28
   * - ``ahb_hrdata``
     - out
     - north
     - Metal2
     - 32
     - 1,111.20 to 1,169.76
   * - ``ahb_hresetn``, ``ahb_hclk``, ``ahb_hsel``, ``ahb_htrans``, ``ahb_hready``,
       ``ahb_hwrite``
     - in
     - north
     - Metal2
     - 6
     - 1,171.68 to 1,180.80, in this order
   * - ``ahb_hsize``
     - in
     - north
     - Metal2
     - 3
     - 1,182.72 to 1,186.56
   * - ``ahb_haddr``
     - in
     - north
     - Metal2
     - 15
     - 1,188.48 to 1,214.88
   * - ``ahb_hwdata``
     - in
     - north
     - Metal2
     - 32
     - 1,216.80 to 1,275.36
   * - ``scan_in``
     - in
     - west
     - Metal3
     - 8
     - 54.18 to 1,119.30
   * - ``scan_out``
     - out
     - west
     - Metal3
     - 8
     - 116.76 to 1,181.88
   * - ``rst_n``
     - in
     - west
     - Metal3
     - 1
     - 555.24
   * - ``test_mode``
     - in
     - west
     - Metal3
     - 1
     - 618.24
   * - ``scan_en``
     - in
     - west
     - Metal3
     - 1
     - 680.82

That makes 218 pins on the south edge, 253 on the east, 90 on the north and 19 on the west.
Buses run in channel order (``adc_data`` channel 0 westmost, ``trig_data`` channel 0
southmost), the AHB buses from the most significant bit, and ``scan_in[k]`` and
``scan_out[k]`` of each chain stand side by side, chains 0 to 6 from the south up and chain 7
at the north.

Power
=====

The supply pins are the block's TopMetal2 straps. They run horizontally across the whole die,
from the west edge to the east edge, and VDD and VSS alternate with 31.8 um between
neighbouring straps.

.. list-table:: Supply straps on TopMetal2 (release 2.1)
   :header-rows: 1

   * - Net
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres, y (um)
     - Extent, x (um)
   * - VDD
     - 16
     - 6.0
     - 75.6
     - 74.08 to 1,208.08
     - 0 to 1,852.32
   * - VSS
     - 16
     - 6.0
     - 75.6
     - 36.28 to 1,170.28
     - 0 to 1,852.32

TopMetal2 is the top metal of the kit, so the chip grid cannot reach the straps from above. It
must meet them at their ends on the west and east edges, with its own TopMetal2 lines at the
same heights, and it must feed both ends of every strap. A chip TopMetal2 line that runs
beside one of these 6 um straps for more than 50 um keeps 5 um from it (the kit's rule
TM2.bR).

Sign-off solved the static IR drop with every strap held at its supply over its whole length, as
an ideal source, using the workload's power at the typical corner (36.3 mW at 1.2 V in release
2.0). Sign-off's current file lists every resistor of the solved grid with its two nodes. The
current of a strap is the sum over the TopVia2 vias that join it to the TopMetal1 straps below
(the rows whose nodes lie on TopMetal2 and TopMetal1), since the straps themselves carry no
current in that solution. The VDD straps add up to 30.28 mA and the VSS straps to 30.28 mA,
which is 36.3 mW at 1.2 V. The south half of the block, with the lane front ends, draws most of
it.

.. list-table:: Current of each strap, workload at the typical corner (release 2.1)
   :header-rows: 1

   * - VDD strap, y (um)
     - Current (mA)
     - VSS strap, y (um)
     - Current (mA)
   * - 74.08
     - 1.282
     - 36.28
     - 0.964
   * - 149.68
     - 1.568
     - 111.88
     - 1.076
   * - 225.28
     - 2.555
     - 187.48
     - 1.891
   * - 300.88
     - 3.536
     - 263.08
     - 2.995
   * - 376.48
     - 3.429
     - 338.68
     - 3.659
   * - 452.08
     - 3.262
     - 414.28
     - 3.320
   * - 527.68
     - 3.565
     - 489.88
     - 3.378
   * - 603.28
     - 3.954
     - 565.48
     - 4.086
   * - 678.88
     - 2.146
     - 641.08
     - 2.881
   * - 754.48
     - 1.441
     - 716.68
     - 1.781
   * - 830.08
     - 1.045
     - 792.28
     - 1.244
   * - 905.68
     - 0.851
     - 867.88
     - 0.969
   * - 981.28
     - 0.565
     - 943.48
     - 0.706
   * - 1,056.88
     - 0.444
     - 1,019.08
     - 0.487
   * - 1,132.48
     - 0.366
     - 1,094.68
     - 0.431
   * - 1,208.08
     - 0.277
     - 1,170.28
     - 0.414
   * - total
     - 30.28
     - total
     - 30.28

Of the 2% static IR drop allowed per rail, the block uses 0.97 mV (0.081%) on VDD and 0.91 mV
(0.076%) on VSS, measured from the TopMetal2 straps. That is 4.0% of the budget. The remaining
1.919% (23.0 mV at 1.2 V) is left for the chip grid, and the chip grid's own drop up to the
strap ends must fit in it.

Note that the block's share assumes an ideal strap. A strap fed only at its two ends adds the
drop along its own length, estimated at up to 2.38 mV on VDD (strap at 603.28 um) and 2.42 mV
on VSS (strap at 565.48 um). The estimate holds each strap's via currents as sign-off found
them on a 6 um line of 0.0145 ohm per square, and that drop also counts against the chip's
share.

Clocks
======

``clk`` comes from the chip clock input at 120.24 MHz (8.3166 ns). ``ahb_hclk`` is the AHB
system's HCLK at 50 MHz and is asynchronous to ``clk``. Each clock reaches its registers through
the block's own tree, so the insertion delay below lies between the clock pin and the registers.
The tree is balanced against the timer, so that every branch reaches its registers at the same
mean time whatever its gate depth (specification, section Clock tree). The insertion delay is
sign-off's mean clock arrival over the registers of each clock (SRAMs and clock gates left
out), each register taken midway between its early and late arrival.

.. list-table:: Insertion delay, mean clock arrival at the registers (release 2.1, sign-off)
   :header-rows: 1

   * - Corner
     - ``clk`` (ns)
     - ``ahb_hclk`` (ns)
   * - slow, 1.08 V, 125 C
     - 3.714
     - 0.910
   * - typical, 1.20 V, 25 C
     - 2.284
     - 0.563
   * - fast, 1.32 V, -40 C
     - 1.483
     - 0.370

The port budgets of the specification (section Timing budget) count from this mean arrival and
not from the clock pin. The SDC of each mode sets every port delay against the register whose
clock arrives nearest the mean at the corner timed (``at_mean_arrival``). The chip must
therefore deliver ``clk`` to the block's pin early by the insertion delay, so that the chip's
ADC and trigger registers are clocked together with the block's registers. In a chip clock tree
the block's ``clk`` pin is a sink with this insertion delay. Counted from the clock edge at the
block's pin, the ports may change only in the following windows:

.. list-table:: Port windows after the clock edge at the block's clock pin (release 2.1)
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, max / min (ns)
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``adc_data``, ``adc_strobe`` (in)
     - ``clk``
     - 3.3 / 0
     - 3.71 to 7.01
     - 2.28 to 5.58
     - 1.48 to 4.78
   * - ``trig_data``, ``trig_strobe`` (out)
     - ``clk``
     - 4.2 / 0
     - 3.71 to 7.83
     - 2.28 to 6.40
     - 1.48 to 5.60
   * - ``ahb_*`` inputs, ``ahb_hresetn`` included
     - ``ahb_hclk``
     - 9 / 0
     - 0.91 to 9.91
     - 0.56 to 9.56
     - 0.37 to 9.37
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp`` (out)
     - ``ahb_hclk``
     - 9 / 0
     - 0.91 to 11.91
     - 0.56 to 11.56
     - 0.37 to 11.37

An input may change from the insertion delay on until the maximum external delay after it, and
must then hold until the next edge reaches the block's registers. An output changes from the
insertion delay on and is stable for the maximum external delay before the next edge at the
registers. The minimum external delay is 0 on every port, so an input must not change before
the clock reaches the block's registers. A chip register whose clock leads the block's
registers can break hold inside the block unless its own path delay covers the lead.

``rst_n`` has no budget of this kind. It is asynchronous and bounded by one ``clk`` period to the
synchronizer's first flop, with no hold check. In the ``shift`` mode every port has an
external delay of 10 ns in the 40 ns period, on the clock of its side.

The port registers sit close to the mean. In release 2.1, at the slow corner, each ``clk``
port register reaches its clock within 0.123 ns of the mean and each ``ahb_hclk`` port register
within 0.041 ns (``make clock-report``), against the 0.5 ns and 0.6 ns that sign-off allows.
The block's own timing of the ports includes these offsets (``clk`` output setup slack
+2.60 ns at the slow corner, from sign-off).

Resets
======

Both resets are active low, and both clocks must run while either is asserted. They may be
asserted together from any state, each for at least its own minimum, and released in either
order. The tables keep their contents across either reset, since the SRAM has no reset and a
reset never clocks it.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum low time
     - Alone
   * - ``rst_n``
     - 12 ``clk`` cycles (99.8 ns), about 5 ``ahb_hclk`` cycles
     - Resets the compute domain. It is synchronized inside for assertion and release, so it may
       change at any time. While it is low no strobe is accepted, ``trig_data`` and
       ``trig_strobe`` are 0, every lane is IDLE and every register holds its reset value, and
       AHB transfers end in ERROR. The compute domain leaves reset at the second ``clk`` edge
       after ``rst_n`` rises, and transfers get ERROR until the fabric side has seen the
       release.
   * - ``ahb_hresetn``
     - 5 ``ahb_hclk`` cycles (100 ns), 12 ``clk`` cycles
     - Resets the AHB slave and the fabric side of the bridge. It is used as it comes, so the AHB
       system must assert and release it on ``ahb_hclk``. The compute domain keeps running with
       its registers and lanes unchanged. A transfer in the first ``ahb_hclk`` cycle after the
       release is accepted normally.

A transfer cut by either reset may or may not land, and a write that lands writes exactly the
held address with the held data. The cases are given in the specification, sections Compute
reset, Fabric reset and Transfers cut by a reset.

Scan
====

The design has full scan in eight chains, stitched after placement. Each chain runs on one
clock and one edge, so it needs no lockup latch.

.. list-table:: Scan chains (release 2.1, ``make scan-shift`` on the final netlist)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Ports
   * - 0 to 5
     - ``clk``
     - 836
     - ``scan_in[0..5]``, ``scan_out[0..5]``
   * - 6
     - ``clk``
     - 835
     - ``scan_in[6]``, ``scan_out[6]``
   * - 7
     - ``ahb_hclk``
     - 100
     - ``scan_in[7]``, ``scan_out[7]``

The chains hold the 45 spare flops (44 on ``clk``, one on ``ahb_hclk``) with the others.

For shift, both clocks run at 25 MHz (40 ns) with ``scan_en`` and ``test_mode`` at 1. In release
2.1 every chain shifts in order at 40 ns on the final netlist, and the shift mode meets setup
with +23.21 ns at the slow corner and hold with +0.030 ns at the fast corner. ``scan_en`` is the
TE input of every clock gate and holds the SRAMs disabled, so shifting never touches the tables.
``test_mode`` bypasses the compute reset synchronizer, so that ``rst_n`` drives the flops'
resets directly. Capture (``scan_en`` low, ``test_mode`` high) is not timed as a mode of its
own. In functional use ``scan_en`` and ``test_mode`` are held low, which the functional SDC
assumes.

AHB-Lite port and SRAMs
=======================

The slave decodes only HTRANS[1], so ``ahb_htrans`` is connected to HTRANS[1] of the bus.
HTRANS[0], HBURST, HPROT and HMASTLOCK are not ports, a burst is served as single transfers,
and only 32-bit transfers (``ahb_hsize`` 3'b010) are accepted. ``ahb_hready`` is the bus's
HREADY and ``ahb_hreadyout`` the slave's own. ``ahb_haddr`` is the byte address in the
block's 32 KB window. The number of wait states depends on the phase between the clocks and
is at most 9 at the rated clocks, so nothing in the interconnect may count on a fixed number.
A transfer that follows another takes up to two more than one after an idle bus, and a table
access takes one more wherever the two crossings of the handshake take 1.78 ns or more
together, as the layout's do at the slow corner.
``ahb_hresetn`` is used without a synchronizer, as given under Resets.

The six ``RM_IHPSG13_1P_512x32_c2_bm_bist`` macros are inside the block. Their BIST port is
tied off in the RTL (``A_BIST_EN``, ``A_BIST_CLK`` and the other ``A_BIST_*`` inputs low), with
the bit mask ``A_BM`` all ones and ``A_DLY`` high. No memory test port leaves the block, so the
tables are tested through AHB, where every word of each lane's table can be written and read
while the lane is idle.

The kit has no -40 C view of the SRAM. The fast corner therefore pairs the standard cells at
1.32 V and -40 C with the SRAM's 1.32 V and -55 C view, which errs on the safe side for hold,
and the chip's fast corner should use the same pair.

Keep-outs
=========

Inside the block each SRAM has a keep-out of 10 um on every side, in which the rows are cut,
so no standard cell sits there. The final database holds no other placement or routing
blockage. Over the block, Metal1 to Metal5 hold the cells' rails and the signals across the
whole core, TopMetal1 carries the vertical straps (4.4 um at a pitch of 75.6 um) and TopMetal2
the supply pins, so the chip routes nothing over the block.

Hand-off views
==============

``make views`` builds the hand-off views of release 2.1's final layout into ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - the final layout
   * - LEF abstract
     - the block's abstract. Each signal pin carries the gate and diffusion area of the cells
       on its net (``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA``). Metal1 to Metal5 and TopMetal1
       are obstructed solid over the whole block, except for a notch at each pin that keeps the
       layer's spacing around the pin.
   * - Liberty, slow, typical and fast
     - timing model of the ports in the functional mode, made by ``write_timing_model`` in one
       OpenROAD run per corner, with only that corner's libraries and extraction loaded. Its SDC
       (``flow/ppr_views.sdc``) reads the functional one but leaves the clock ports undriven and
       the outputs unloaded. A driving cell on a clock port would add its delay to every arc,
       and a load would shift every clock to output arc, while the chip brings its own clock
       tree and loads.
   * - netlist and SPEF
     - the scan-inserted netlist after the ECO (``6_final.v``) with the flow's extraction of
       the final database at each corner: ``6_extract_slow.spef`` (slow), ``6_extract.spef``
       (typical) and ``6_extract_fast.spef`` (fast). The kit's extraction rules are nominal
       only, so the slow and fast files are the typical extraction with every capacitance
       scaled by 1.12 and 0.88, as sign-off scales its own, and the resistance left nominal.
   * - SDC, one per mode and corner
     - the constraints of the ``func`` and ``shift`` modes at each corner
       (``ppr_func_slow_1p08V_125C.sdc``, ``ppr_shift_fast_1p32V_m40C.sdc`` and so on), as the
       timer reads them on the final database with that corner's libraries and extraction
       (``write_sdc``)
   * - power
     - the activity and the power report of each of the three runs of ``make power`` (full,
       partial and idle)

The timing models hold the following arcs, the same at every corner.

.. list-table:: Arcs of the timing models
   :header-rows: 1

   * - Pins
     - Related clock
     - Arcs
   * - ``adc_data``, ``adc_strobe``
     - ``clk``
     - setup and hold
   * - ``rst_n``
     - ``clk``
     - setup
   * - ``scan_in[6:0]``
     - ``clk``
     - hold
   * - ``ahb_*`` inputs, ``ahb_hresetn`` included
     - ``ahb_hclk``
     - setup and hold
   * - ``scan_in[7]``
     - ``ahb_hclk``
     - hold
   * - ``trig_data``, ``trig_strobe``, ``scan_out[6:0]``
     - ``clk``
     - clock to output
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``scan_out[7]``
     - ``ahb_hclk``
     - clock to output
   * - ``clk``, ``ahb_hclk``
     - the pin itself
     - min and max clock tree path
   * - ``scan_en``, ``test_mode``
     - none
     - none

The models carry no OCV derate and no clock uncertainty, because ``write_timing_model`` leaves
them out, so the chip must apply its own. The clock tree path arcs hold the insertion delay and
count only where the chip propagates its clocks.

The flow's SDCs place the port delays with ``at_mean_arrival``, which only the sign-off
installation provides. The handed-off SDCs are therefore written by the timer instead, in one
OpenROAD session for each mode and corner. Each session reads the final database with only
that corner's libraries and extraction, marks the clock tree as built and reads the flow's SDC
of the mode, which picks its reference registers from the latencies of the built tree at that
corner. ``write_sdc`` then saves the constraints as read, so the files hold plain SDC commands
only (times in ns and loads in pF), and the views step fails if a written file calls anything
else. Every port delay keeps the number of its budget (``-max 3.3`` on ``adc_data``, for
example) and names the clock pin of its reference register with ``-reference_pin``. Both modes
name the same registers at a corner, and sign-off's session of that corner picks them too.

.. list-table:: Reference registers of the port delays and the SDCs of each corner (release 2.1)
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``ahb_hclk``
     - SDCs
   * - slow, 1.08 V, 125 C
     - ``lanes[0].lane.lane_config.slot[1].t2_word[9]$_DFF_PN0_``
     - ``bridge.access_wdata[27]$_DFF_P_``
     - ``ppr_func_slow_1p08V_125C.sdc``, ``ppr_shift_slow_1p08V_125C.sdc``
   * - typical, 1.20 V, 25 C
     - ``lanes[4].lane.interp.ram_code[2]$_DFF_PN0_``
     - ``bridge.access_wdata[27]$_DFF_P_``
     - ``ppr_func_typ_1p20V_25C.sdc``, ``ppr_shift_typ_1p20V_25C.sdc``
   * - fast, 1.32 V, -40 C
     - ``lanes[1].lane.lane_config.slot[2].coeff_word[14]$_DFF_PN0_``
     - ``bridge.access_wdata[24]$_DFF_P_``
     - ``ppr_func_fast_1p32V_m40C.sdc``, ``ppr_shift_fast_1p32V_m40C.sdc``

The chip must time each corner with the SDCs written for it. The port budgets count from the
clock at the reference register, and each corner's tree has its own register nearest the
mean, so a file timed at another corner shifts the port delays by the difference between the
two registers' arrivals there. Release 1.1's SDCs were written at the slow corner only, and on
its layout these files timed at the typical and fast corners gave slacks up to 3.8 ps and
19.7 ps away from the flow's SDC. The ``clk`` registers change with every layout (at the slow corner release
2.0 used ``lanes[1].lane.lane_table.table_capture$_DFF_PN0_``), so the SDCs must be taken
again with the netlist.

The check of the views compares pin names and directions across the LEF, the Liberty files,
the netlist and the GDS labels, and compares the Liberty arcs with timing on the layout, which
must agree within 5 ps. It also times each mode at every corner on the final database and that
corner's extraction twice, once with the flow's SDC and once with the handed-off SDC of that
corner. The worst setup and hold slack through every port and the worst slack of every check
(setup, hold, recovery, removal and output checks) on each clock must agree within 1 ps, which
is well above the rounding of ``write_sdc`` to 0.1 ps, and a corner without both sets of slacks
fails. On release 2.1 all six files agree with the flow's SDCs to 0.0 ps, and the models'
port arcs with timing on the layout within 0.6 ps.
