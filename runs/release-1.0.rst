=====================
Release 1.0: the run
=====================

Release 1.0 is commit 78c221a. The release build was made from a clean clone of commit
ba4e78c with an empty build folder, with ``make signoff RECORD=1`` on 8 threads: synthesis,
floorplan, placement, tree, routing, ``make eco``, the final stage, sign-off and the project's
checks. Between ba4e78c and 78c221a no RTL, bench, constraint, flow script, setting or sign-off
file changed, only check scripts, documents and records. On that build, a clean clone of
78c221a then ran ``make views`` and ``signoff run signoff/ppr.toml --release``.

The clean build repeats run 12 exactly. Its final DEF and netlist are byte for byte those of
run 12, its GDS has the same geometry (KLayout's layout compare), and its sign-off figures
equal run 12's in ``signoff.csv``, which the release run's ``record`` check compared.

Sign-off of the clean build (``make signoff RECORD=1``, 1.6d):

::

    PASS  drc          3 of 3 items passed, 4062 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ppr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone stood outside the project's workspace, where sign-off finds no locked limits to
compare, so ``lock`` was not applicable there. The release run compared them.

The release run (``signoff run signoff/ppr.toml --release``, 1.6d):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 132 s
    PASS  slack        42 of 42 items passed, 133 s
    PASS  clocks       16 of 16 items passed, 268 s
    PASS  lvs          10 of 10 items passed, 525 s
    PASS  drc          3 of 3 items passed, 552 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  gatesim      24 of 24 items passed, 874 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ppr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The extra rules that the release run leaves out were run in the clean build's sign-off above
(4,062 s) and in run 12's, and passed in both.

The project's checks in the clean build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, gate coverage, four-state reset, reset paths
     - pass: 8 chains at 40 ns, 98.67% gated, no unknown output, 0 reset paths missed
   * - power, slow corner
     - pass: partial 43.8%, idle 14.2% of the full 38.09 mW
   * - TopMetal2 spacing, utilization
     - pass: 31.8 um, 55.65%
   * - current density
     - failed with the script of ba4e78c (46,800 Metal2 pieces of via arrays "on no shape");
       passed with the corrected script of commit c81675f on the same sign-off output, worst
       0.829 of the limit
   * - views (``make views``, at 78c221a)
     - pass: pins agree across LEF, the three Liberty models, the netlist and the GDS labels,
       and the models' port arcs agree with timing on the layout within 5 ps

The figures are run 12's (``runs/run12-signoff-pass.rst``): setup +0.312 ns, hold +0.029 ns,
port skew 0.165 ns, clock latency 3.08 ns, clock-pin slew 98 ps, static IR drop 0.18%, 42,079
cells, 55.65% utilization, 47.6 mW for the workload at typical.

.. image:: img/final.png
   :width: 600
