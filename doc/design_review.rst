=========================
Piapiac-PPR design review
=========================

The plan was reviewed against the requirements before design work began, by reviewers who had
no part in it. Each finding below has a concrete failing case, and the plan was fixed where a
fix was needed. The specification is written with these fixes in.

.. list-table:: Plan review
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A table write to a disabled lane never clocks the SRAM, because its clock gate sat below
       the lane gate, which is off. Configuration writes to that lane were lost the same way.
     - high
     - Configuration words, SRAM ports and clock, and CAP hang beside the lane gate. Table
       reads return through CAP.
     - bench run ``lanes``
   * - R2
     - Disabling a lane froze up to three crossings in its pipeline. Their results never left,
       the old OUT words repeated, and the frozen crossings came out as new ones after the
       next enable.
     - high
     - Disabling stops only IN, and the lane drains for 12 cycles before it reads disabled.
       Enabling clears every valid bit and history, and a disabled lane's words are zero.
     - bench run ``lanes``
   * - R3
     - A release synchronizer on ``ahb_hresetn`` kept the slave in reset for two more cycles,
       so a transfer in the first cycle after the reset was lost.
     - high
     - ``ahb_hresetn`` is used as it comes, and its input delay times recovery and removal.
     - bench run ``resets``
   * - R4
     - A reset of one side cleared the bridge's held address, data or read data while the
       other side was sampling them, writing a wrong word or returning cleared data with
       OKAY.
     - medium
     - The held words carry no reset and load only on the handshake. The outcome of a cut
       transfer is specified.
     - bench runs ``resets`` and ``reset_length``
   * - R5
     - Right after enable the peak finder compared filter outputs built on cleared history and
       marked a peak on a flat input. A 4095 sample in the first crossing was taken as a new
       saturation.
     - medium
     - Peak flags wait for TAPS+2 samples, and saturation flags for two real preceding samples.
     - bench runs ``vectors`` and ``saturation``
   * - R6
     - The sample history shifted one edge early, so the oldest tap was lost and a long strobe
       gap could shift a neighbour's value in.
     - high
     - Histories are written at MAC and PEAK from the stage that holds their own channel,
       picked by the slot tag. The saturation compares are made in SEL.
     - bench runs ``vectors`` and ``strobes``
   * - R7
     - With one ET register a lane, the slot 0 word was overwritten by slot 1 before OUT
       loaded, so adjacent-channel peaks reported the wrong energy.
     - high
     - Slots 0 and 1 move to their own HOLD registers, and OUT loads from them and ET.
     - bench run ``vectors``
   * - R8
     - A two-bit ``ahb_htrans`` left HTRANS[0] unread, which fails the structure check.
     - medium
     - ``ahb_htrans`` carries HTRANS[1] only, and the integration notes say so.
     - bench run ``registers``, sign-off check structure
   * - R9
     - With IN and OUT clocked every crossing in idle lanes, idle and partial power had no
       margin against 15% and 45% of full load.
     - medium
     - IN and OUT are gated per lane, a disabled lane's OUT is loaded with zeros once, and the
       slot code sits below the lane gate.
     - ``make power`` (``scripts/power.py``) on the routed design, from bench runs ``idle``,
       ``partial`` and ``workload``. In run 9 idle takes 4.33 mW (11.7%) and partial load
       15.48 mW (41.9%) of the full 36.91 mW at the slow corner.
   * - R10
     - The cell ceiling in the limits is twice the requirement's 32,000 cells.
     - none
     - No change. The 32,000 is an estimate of placed cells, and the ceiling only stops a
       runaway netlist. TAPS steers the placed count towards 32,000.
     - placed cells reported against 32,000

Further cases were found by reading the plan and the requirements after the review.

.. list-table:: Further cases
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``rst_n`` asserted asynchronously can change an SRAM input inside the macro's 0.85 ns
       address hold window, or cut the SRAM clock pulse short through the clock gate's
       enable, and so corrupt a table word.
     - high
     - The assertion of ``rst_n`` is synchronized as well as its release. The SRAM address,
       data and write-enable registers carry no reset, and the registers that feed clock-gate
       enables are reset through their D inputs or carry no reset, so that every change the
       reset makes near the SRAM is timed.
     - bench runs ``resets`` and ``reset_length``, and the reset-path timing check (no miss
       on the placed design)
   * - S2
     - The plan did not define how the saturation unit assigns a crossing, so the model and
       the RTL could disagree.
     - medium
     - Crossing s is assigned to s when x[s-1] > SAT_T1 and x[s-2] > SAT_T2, otherwise to
       s+1.
     - bench run ``saturation``, the model's tests
   * - S3
     - The requirement sets the power targets at the slow corner, but the plan read them at
       the typical corner.
     - medium
     - The specification computes the three figures and both ratios at the slow corner over
       standard cells only. ``make power`` (``scripts/power.py``) simulates the three bench runs
       on the netlist of the routed database and reads their activity into OpenROAD with the
       routed extraction at the slow and typical corners. It fails when a ratio misses its
       limit at the slow corner or when the dumps annotate less than 95% of the pins, and
       ``make signoff`` runs it too.
     - ``make power`` on run 9: full load 36.91 mW, partial 15.48 mW (41.9%) and idle
       4.33 mW (11.7%) at the slow corner, and 44.78, 18.81 and 5.33 mW at the typical
       corner
