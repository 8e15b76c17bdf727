Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input and failed,
then on the real input and passed. The bad inputs were made under ``build/``
and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Check
     - Bad input
     - What it printed
   * - ``make model-test``
     - one expected hash value changed to 0xA3
     - ``FAIL h0 key 3: got 162, want 163``, exit 1
   * - ``tests/run_depths.sh``
     - one expected ticket changed in a copy of the cases
     - a ticket mismatch at both depths, exit 1
   * - ``scripts/check_floorplan.tcl``
     - placed database with ``ev_i_vld`` moved to the east edge
     - FAIL on pin sides, exit 1
   * - flow checks in ``make place``
     - a misspelled port in the SDC, removed output delays, a macro turned
       R90 and left unfixed, a disconnected VDD pin
     - each stopped its stage with an error
