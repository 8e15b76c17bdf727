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
   * - ``scripts/check_floorplan.tcl``, macro pins on the M4 tracks
     - the placed database of run P4t, whose north regfiles stand 24 nm off
       the M4 track grid
     - ``FAIL macros: 832 problems``, exit 1
   * - ``scripts/four_state.sh``
     - ``ev_i_vld`` unknown for one cycle (``+poison_cycle=300``)
     - ``four_state: ev_o_vld unknown at 509500 ps, value x`` and a FAIL
       line, exit 1
   * - feed-point comparison in ``make signoff``
     - a copy of ``signoff/nel.power.toml`` with one point moved by 1 um,
       compared with the points written from the floorplan of run R3
     - ``diff`` exit 1
   * - ``scripts/vt_report.tcl``
     - the final database of run R3 with the limit tightened to 1%
       (``NEL_LIMIT_SLVT_PCT=1``)
     - ``SLVT share 9.3%, limit 1%: FAIL``, exit 1
   * - ``scripts/clock_report.tcl``
     - none was needed: on the final database of run R3 it failed on the real
       insertion delay, clock slew and skew with the macro clock pins, and
       passed the skew over the registers and the trunk share
     - ``clock_report: FAILED: func insertion delay (ps), ...``, exit 1
