=====================
Piapiac-PPR interface
=====================

This document gives what is seen at the ports of ``ppr``: the signals, the AHB-Lite slave and
its registers, the table words, and the outcome wherever two requests can meet. The function,
the pipeline timing, the strobe and lane rules and the reset lengths are given in the
specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - compute clock, 120.24 MHz
   * - ``rst_n``
     - in
     - 1
     - any
     - compute reset, active low, synchronized inside for assertion and release
   * - ``adc_data``
     - in
     - 216
     - ``clk``
     - channel c in bits 12c+11..12c, valid in the strobe cycle
   * - ``adc_strobe``
     - in
     - 1
     - ``clk``
     - high for one cycle per crossing
   * - ``trig_data``
     - out
     - 252
     - ``clk``
     - channel c in bits 14c+13..14c as {saturated, peak, ET[11:0]}, registered
   * - ``trig_strobe``
     - out
     - 1
     - ``clk``
     - high for one cycle after each output load, registered
   * - ``ahb_hclk``
     - in
     - 1
     -
     - fabric clock, 50 MHz, asynchronous to ``clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - ``ahb_hclk``
     - fabric reset, active low, asserted and released on ``ahb_hclk``
   * - ``ahb_hsel``
     - in
     - 1
     - ``ahb_hclk``
     - slave select
   * - ``ahb_hwrite``
     - in
     - 1
     - ``ahb_hclk``
     - 1 for a write
   * - ``ahb_hready``
     - in
     - 1
     - ``ahb_hclk``
     - HREADY of the bus
   * - ``ahb_haddr``
     - in
     - 15
     - ``ahb_hclk``
     - byte address in the 32 KB window
   * - ``ahb_htrans``
     - in
     - 1
     - ``ahb_hclk``
     - HTRANS[1]
   * - ``ahb_hsize``
     - in
     - 3
     - ``ahb_hclk``
     - transfer size, only 3'b010 (32 bits) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - ``ahb_hclk``
     - write data
   * - ``ahb_hrdata``
     - out
     - 32
     - ``ahb_hclk``
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``ahb_hclk``
     - 0 during wait states and the first ERROR cycle
   * - ``ahb_hresp``
     - out
     - 1
     - ``ahb_hclk``
     - 1 for ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, TE of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the compute reset synchronizer
   * - ``scan_in``
     - in
     - 8
     -
     - chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``ahb_hclk``
   * - ``scan_out``
     - out
     - 8
     -
     - chain outputs, low in the RTL and connected when the chains are stitched

Channel c belongs to lane c/3 (rounded down) in slot c mod 3. The port delays are given in the
specification, section Timing budget. ``trig_data`` holds its words from one output load to
the next, and reads 0 while the compute domain is in reset.

AHB-Lite slave
==============

A transfer is taken at an ``ahb_hclk`` edge at which ``ahb_hsel``, ``ahb_htrans`` and
``ahb_hready`` are high and the slave's own ``ahb_hreadyout`` is high. As usual in AHB
pipelining, a transfer whose address phase falls in the second ERROR cycle or the final OKAY
cycle is taken. IDLE and BUSY look alike here (``ahb_htrans`` low) and are not transfers. SEQ
is treated as NONSEQ, so a burst is a sequence of single transfers. The slave serves one
transfer at a time.

.. list-table::
   :header-rows: 1

   * - Response
     - ``ahb_hreadyout``
     - ``ahb_hresp``
   * - no transfer
     - 1
     - 0
   * - wait state
     - 0
     - 0
   * - OKAY (final cycle)
     - 1
     - 0
   * - ERROR, first cycle
     - 0
     - 1
   * - ERROR, second cycle
     - 1
     - 1

Every transfer that reaches the compute side, whether it ends OKAY or ERROR, takes wait states
while the request and acknowledge cross their two-flop synchronizers. Their number depends on
the phase between the clocks and is at most 9 at the rated clocks. Measured on the RTL at the
nominal clocks, a transfer that follows an idle bus takes these counts, and they are not
guaranteed:

.. list-table::
   :header-rows: 1

   * - Transfer
     - Wait states
     - Followed by
   * - OKAY, register
     - 5
     - one OKAY cycle
   * - OKAY, table word
     - 6
     - one OKAY cycle
   * - ERROR decided on the compute side
     - 5
     - two ERROR cycles
   * - ERROR decided on the fabric side
     - 0
     - two ERROR cycles

``ahb_hrdata`` holds the data of the last OKAY read (0 after a fabric reset) and is not updated
by an ERROR. The testbench checks it only in the final cycle of an OKAY read. A write that ends
in ERROR changes nothing, except in the reset cases given below.

A transfer gets ERROR in these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Decided on
   * - ``ahb_hsize`` other than 3'b010
     - fabric side
   * - ``ahb_haddr[1:0]`` not zero
     - fabric side
   * - compute domain in reset, as the fabric side sees it through its synchronizer
     - fabric side
   * - unmapped address
     - compute side
   * - write to a read-only register (ID, LANE_STATUS, CROSSING_COUNT)
     - compute side
   * - table access to lane L while LANE_ENABLE[L] = 1 or LANE_STATUS[L] = 1
     - compute side

The compute side decides its ERROR cases when it executes the access, about three ``clk``
edges after it sees the request, so the busy check of a table access uses LANE_ENABLE[L] and
LANE_STATUS[L] as they are then. Every access, whatever its kind, is executed and has its
ERROR decided at the same ``clk`` edge after its request arrives.

Registers
=========

Addresses are byte addresses. Unused bits read 0 and are ignored on write, so a LANE_ENABLE
write uses ``ahb_hwdata[5:0]`` and a configuration register reads back the written value
masked to its width. A STATUS write with bit 0 clear ends OKAY and changes nothing. All
read-write registers reset to 0.

.. list-table:: Global registers
   :header-rows: 1
   :widths: 10 18 8 12 14 38

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x0000
     - ID
     - RO
     - [31:0]
     - fixed
     - 0x5052 in [31:16], version 0x01 in [15:8], TAPS in [7:0] (0x50520104 for four taps),
       so software and testbenches read the filter length here
   * - 0x0004
     - LANE_ENABLE
     - RW
     - [5:0]
     - 0
     - requested state of lane L in bit L
   * - 0x0008
     - LANE_STATUS
     - RO
     - [5:0]
     - 0
     - bit L is 1 while lane L is in RUN or DRAIN
   * - 0x000C
     - STATUS
     - RW1C
     - [0]
     - 0
     - EARLY_STROBE, set by an ignored early strobe, cleared by writing 1
   * - 0x0010
     - CROSSING_COUNT
     - RO
     - [31:0]
     - 0
     - accepted strobes since reset, wraps

Channel c (0 to 17) has a block of six registers at 0x0400 + 0x20 x c:

.. list-table:: Channel registers
   :header-rows: 1
   :widths: 12 20 8 16 8 36

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x00
     - PEDESTAL
     - RW
     - [11:0]
     - 0
     - unsigned pedestal
   * - 0x04
     - COEFF
     - RW
     - [4 x TAPS - 1:0]
     - 0
     - c\ :sub:`k` in bits 4k+3..4k, unsigned, c\ :sub:`0` for the newest sample
   * - 0x08
     - SHIFT
     - RW
     - [1:0]
     - 0
     - right shift of the filter sum
   * - 0x0C
     - PEAK_THRESHOLD
     - RW
     - [13:0]
     - 0
     - unsigned peak threshold, which the filter output must reach (release 1.2) or exceed
       (release 1.1)
   * - 0x10
     - SAT_T1
     - RW
     - [11:0]
     - 0
     - threshold for x[s-1]
   * - 0x14
     - SAT_T2
     - RW
     - [11:0]
     - 0
     - threshold for x[s-2]

The address and reset value of PEAK_THRESHOLD are the same in both releases, and only the
comparison differs. Release 1.1 flags a peak when y[m] > PEAK_THRESHOLD, and release 1.2 when
y[m] >= PEAK_THRESHOLD. Software that wants release 1.1's behaviour on release 1.2 writes the
threshold one higher, which serves for release 1.1 thresholds up to 16382. A threshold of 16383
turned peak finding off in release 1.1, whereas release 1.2 flags a rise to the clamped filter
maximum, so peak finding can no longer be turned off by the threshold alone. Note that 16384
does not fit the register and reads back as 0.

Word w (0 to 511) of lane L's SRAM is at 0x4000 + 0x800 x L + 4 x w, read-write, 32 bits, with
no reset.

.. list-table:: Address map
   :header-rows: 1

   * - Range
     - Contents
   * - 0x0000 to 0x0013
     - global registers
   * - 0x0014 to 0x03FF
     - unmapped
   * - 0x0400 to 0x063F
     - channel blocks, offsets 0x18 and 0x1C of each block unmapped
   * - 0x0640 to 0x3FFF
     - unmapped
   * - 0x4000 to 0x6FFF
     - table words of lanes 0 to 5
   * - 0x7000 to 0x7FFF
     - unmapped

Table words
===========

Each lane's SRAM holds the tables of its three slots. Slot p is channel 3L+p.

.. list-table::
   :header-rows: 1

   * - Words
     - Offset in the lane's window
     - Contents
   * - 128p to 128p+127
     - 0x200 x p to 0x200 x p + 0x1FC
     - calibration table of slot p, indexed by y[13:7]
   * - 384+32p to 384+32p+31
     - 0x600 + 0x80 x p to 0x600 + 0x80 x p + 0x7C
     - shape table of slot p, indexed by slope[11:7]
   * - 480 to 511
     - 0x780 to 0x7FC
     - unused by the function, readable and writable

The word format and the way a crossing picks its word are given in the specification, section
Table lookup and interpolation. The SRAM contents are undefined at power-up. What a reset
does to them is given in the specification, section Transfers cut by a reset.

A table is loaded by clearing LANE_ENABLE[L], reading LANE_STATUS until bit L is 0, writing
the words and setting LANE_ENABLE[L] again. A running lane starts its drain only at an
accepted strobe, so the poll needs strobes (a compute reset also leaves every lane IDLE).

Integration notes
=================

* ``ahb_htrans`` carries HTRANS[1] only. HTRANS[0], HBURST, HPROT and HMASTLOCK are not ports,
  because a slave that treats IDLE as BUSY and NONSEQ as SEQ never reads them, and an input
  that no logic reads fails the structure check.
* ``ahb_hresetn`` is used without a synchronizer, so the AHB system must assert and release it
  on ``ahb_hclk``. ``rst_n`` may change at any time.
* Both clocks must run during either reset, for at least the minimum lengths in the
  specification, section Minimum lengths. Outside the resets either clock may stop, and a
  transfer in progress then completes once it runs again.
* In functional use ``scan_en`` and ``test_mode`` are held low. For scan shift both clocks run
  at 25 MHz with ``scan_en`` and ``test_mode`` high, and the tables are not touched.
* The 18 words of ``trig_data`` are valid together in the cycle in which ``trig_strobe`` is
  high and stay until the next load.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - LANE_ENABLE write and an accepted strobe
     - While strobes run, the write takes effect at one of the strobes accepted between the
       ``ahb_hclk`` edge that takes the transfer and the edge that ends it. A write that
       completed before a strobe's cycle applies to that strobe.
   * - LANE_STATUS read and a lane state change
     - The read returns the state before or after the change.
   * - Table access and a LANE_ENABLE write
     - They cannot overlap, because transfers are carried out one at a time. A table access
       while LANE_ENABLE[L] = 1 gets ERROR even before the lane leaves IDLE.
   * - Table access and crossings
     - They cannot meet. The SRAM serves AHB only while the lane is IDLE with its enable bit
       clear, and the lane leaves IDLE only after a LANE_ENABLE write.
   * - Table access and a draining lane
     - ERROR while LANE_STATUS[L] reads 1. A table access that reaches the compute side in the
       cycle in which the lane becomes IDLE gets OKAY or ERROR, so software polls
       LANE_STATUS first.
   * - Configuration write and a running lane
     - Accepted and used at once. The channel's words loaded from the cycle in which the
       transfer is taken up to those of the first TAPS+1 strobes taken after it completes may
       mix old and new values. Other channels are not affected.
   * - Configuration write and an IDLE or draining lane
     - Accepted, and used by the crossings that follow. The channel's words still in a
       draining lane's pipeline may mix old and new values.
   * - Early strobe and the last accepted strobe
     - The early strobe is ignored, sets EARLY_STROBE, is not counted and gives no output
       load.
   * - Enable requested during drain
     - LANE_ENABLE reads the new value at once, and the lane starts at the first accepted
       strobe after it is IDLE (the specification, section Lane states).
   * - Enable withdrawn and requested again between two strobes
     - Only the value held at the next accepted strobe counts.
   * - STATUS write-one-to-clear and a new early strobe in the same cycle
     - The new event wins, and EARLY_STROBE stays set.
   * - CROSSING_COUNT read and a strobe in the same cycle
     - The read returns the count either before or after that strobe.
   * - Strobe while the compute domain is in reset
     - Ignored (the specification, section Compute reset).
   * - AHB transfer while the compute domain is in reset
     - ERROR, see Resets and transfers.

Resets and transfers
--------------------

The handshake of a transfer between the clocks has four phases: 1 request high and
acknowledge low, 2 both high (the compute side has acted), 3 request low and acknowledge
high (the fabric side has completed), 4 both low. Whatever the outcome, a write lands whole at
the held address with the held data, or not at all.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Reset
     - Phase
     - Outcome
   * - ``ahb_hresetn``
     - 1
     - The transfer is lost to the master. The compute side carries it out if it saw the
       request before the request fell, else nothing happens.
   * - ``ahb_hresetn``
     - 2
     - A write has landed and a read has been made. No response reaches the master.
   * - ``ahb_hresetn``
     - 3, 4
     - The transfer has completed and nothing is lost.
   * - ``ahb_hresetn``
     - any
     - The compute side keeps running. A transfer in the first ``ahb_hclk`` cycle after
       ``ahb_hresetn`` rises is accepted normally.
   * - ``rst_n``
     - 1
     - The write lands if the compute side acted before its reset took hold, else it does
       not. The master gets OKAY if the acknowledge reached the fabric side first, which
       means that the write landed, else ERROR, after which the write may or may not have
       landed.
   * - ``rst_n``
     - 2
     - A write has landed. The master gets OKAY (a read with the held read data) or ERROR,
       whichever the fabric side sees first.
   * - ``rst_n``
     - 3, 4
     - The transfer has completed. Later transfers get ERROR while the fabric side sees the
       compute domain in reset, and a request raised before it sees the reset ends in ERROR.
   * - ``rst_n``
     - any
     - Transfers get ERROR until the fabric side sees the release (the specification,
       section Compute reset). What a cut write leaves is given in the specification, section
       Transfers cut by a reset.
   * - both
     - any
     - Each side behaves as after its own reset, with releases in either order. A transfer
       accepted by the fabric side while the compute domain is still in reset ends in ERROR.
