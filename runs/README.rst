====
Runs
====

Every flow run that decided something, newest last. Slack is at the slow corner for setup and
at the fast corner for hold, from the flow's own reports at the stage reached (placement
parasitics before routing, global-route parasitics at global route). Area is utilization
counted as standard-cell plus SRAM area over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Inputs
     - Stage reached
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Cells, area
   * - `1 <run1-taps5-first-pass.rst>`_
     - TAPS 5, commit 206288a
     - detailed route
     - -0.05 / -0.12 at global route; 0 / 0 at placement
     - +0.03 after the tree
     - 0
     - 0 (router)
     - 39,848 placed, 53.5% at placement
   * - `2 <run2-taps4-placement.rst>`_
     - TAPS 4, commit 1a30807
     - detailed placement
     - 0 / 0 (worst +1.00)
     - -0.55 before the tree
     - not run
     - not run
     - 36,249 placed, 53.6%
   * - `3 <run3-taps4-first-route.rst>`_
     - TAPS 4, commit 1a30807
     - GDS
     - -0.35 / -0.52 extracted; 0 / 0 at global route
     - -0.04
     - 0
     - 0 (router)
     - 60% with repair cells
   * - `4 <run4-taps4-reset-fix.rst>`_
     - TAPS 4 and the reset fix, the commit that adds its record
     - detailed placement
     - 0 / 0 (worst +0.99)
     - -0.55 before the tree
     - not run
     - not run
     - 37,088 placed, 54.1%

Pictures are in img/, drawn with ``make picture``.

Run 4 supersedes run 2 as the placement of record.
