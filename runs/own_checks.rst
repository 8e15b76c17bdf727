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
     - the final database of run R4 with the clock pin of
       ``u_export.u_spill.g_bank[0].data_q[180]_reg`` disconnected, and a
       copy of the script with the gate tracing of shift mode switched off
     - ``clock pins off the clock trees 1.0 limit max 0 FAIL`` and
       ``clock pins without arrival 1.0 limit max 0 FAIL`` in both modes,
       and ``shift clock pins without arrival 8401.0 limit max 0 FAIL``,
       exit 1
   * - ``scripts/four_state.sh --netlist``
     - the final netlist of run R4 with a 100-cycle reset, shorter than the
       128 cycles of the table clear
     - ``exp_tvalid``, ``exp_tlast`` and ``exp_tkeep`` unknown from
       250500 ps and a FAIL line, exit 1
   * - ``scripts/four_state.sh --netlist``
     - the final netlist of run R6, whose scan reordering had rewired seven
       buffers of the function (a fault of the flow, not made for the test),
       and netlists written after each step of the clock tree stage of
       fe86790 run on R6's placed database
     - ``four_state: no export message was taken`` and ``FAIL ... 0
       messages`` on the final netlist and on every netlist from the
       reordering on, exit 1; PASS on the netlists before it
   * - ``scripts/check_views.tcl``
     - the ungraded slow model of run R4, a LEF with ``ev_i_data[0]`` moved
       by 0.216 um, and R4's LEF with obstructions on M8, M9 and the implant
       layers
     - 1,934 failures (worst 38.5 ps on checks, 46.2 ps on outputs), one pin
       failure, one obstruction failure, exit 1 each
   * - ``scripts/margin_report.py``
     - R4's outputs with the VSS IR item removed from ``report.json``, with
       one figure line of a clock report deleted, and with a unit glued to a
       value
     - ``missing figure, ir drop/VSS``, ``missing figure, shift
       register_skew at FF``, ``cannot be read``, exit 1 each, no table
       written
   * - ``scripts/stage_cells.tcl``
     - R4's stage databases with ``5_eco.odb`` missing, and with a final
       database holding a cell of no known kind
     - ``stage_cells: missing .../5_eco.odb`` and ``has 1 cells of no known
       kind: mystery0``, exit 1 each
   * - ``scripts/pin_map.py``
     - R4's DEF with a pin moved off its edge
     - exit 1
   * - ``scripts/area_account.py``
     - a netlist with an instance name that no unit claims
     - exit 1
   * - overdue case of the bench (``+test=scanner``, case
       ``scan_overdue``)
     - one expected record of the case with its saturated flag cleared
     - ``record 560 is ..., expected ...`` and ``BENCH FAIL``
   * - drop-free check of the saturated run without templates
     - the mutant that counts the whole even write queue for a pending close
     - ``saturate: 55 records dropped at one record a cycle (high-water
       512)``
   * - idle-cycle check of the export stream (every bench run)
     - a copy of the RTL whose drain holds the second beat of every message
       one cycle (``tests/faults/export_idle.patch``), planted by sign-off's
       ``faults`` check in every full run
     - ``export: 3 idle cycles on the message ending at cycle 7408, from
       cycle 7360 after 1 beats`` and ``BENCH FAIL`` in
       ``+test=buffer_full``
   * - ``scripts/check_views.tcl``, test-mode models
     - run R10's first ``shift`` SS model, written without the freed clock
       gates, a copy of the check without the freed clock gates, and a
       ``shift`` FF model with the late rising latency of ``clk`` 5 ps high
       (``tests/faults/views_latency.tcl``, planted by sign-off's ``faults``
       check and by ``make views-selftest``)
     - 351 failures (``the block has a timed path, the model has no arc``),
       ``8401 register clock pins without a clock arrival``, and ``clock
       latency clk max rise: model 232.78 ps, block 227.78 ps``, exit 1
       each
   * - ``make hold-count`` (``scripts/hold_counts.sh`` with ``--require``
       and ``scripts/hold_table.py``)
     - the database of release 1.0.1 (run R13's build), with 296 endpoints
       under +6 ps at FF in each mode; and a list with an empty line left
       by the first version of ``scripts/hold_count.tcl``
     - ``FAIL: hold under 6 ps at 888 endpoints``, exit 1; and
       ``unparsed line``, exit 1
   * - ``scripts/clock_compare.py``
     - a copy of run R13's SS clock report with the skew over the registers
       1.2 ps higher, against R13's own reports
     - three lines such as ``FAIL slow: func slow register_skew 58.2 ->
       59.4 ps, allowed 1``, exit 1
   * - the filler check of ``flow/nel/hold_eco.tcl`` (its step 5, run as
       written by a harness on the lists of the ECO trial on R13's build)
     - the ECO's filler list with one released filler that no buffer covers
       moved by one site
     - ``hold_eco: 1 released fillers changed that no new cell covers``,
       error
   * - ``make manifest-check`` (``scripts/manifest.py check``), by ``make
       manifest-selftest``
     - a linked copy of run R13's build whose ``4_cts.odb`` has the cell
       ``cfg_applied_reg`` mirrored from R0 to MY
       (``tests/faults/mirror_one_cell.tcl``), against a manifest of the
       undamaged build; and copies of a manifest with a line deleted, no
       head line or a wrong rule, and builds with a view SPEF missing or a
       GDS truncated
     - ``cts        different: 4_cts.odb differs`` and ``manifest: FAIL,
       first stage that differs: cts``, exit 1; each of the others failed
       with exit 1
   * - released-cell check of ``flow/nel/hold_repair.tcl``, by ``make
       hold-selftest``
     - run R13's released database with the first released cell moved by
       one site, or removed, after the repair's legalisation
       (``tests/faults/hold_moved_cell.tcl``, with ``repair_timing`` stood
       in)
     - ``hold_repair: released cell _51870_ changed from {INVx1_ASAP7_75t_SL
       113238 100440 R0} to {INVx1_ASAP7_75t_SL 113292 100440 R0}``, and
       ``hold_repair: 1 released cells were removed``, error each
   * - routing-attempt limit of ``flow/nel/hold_eco.tcl``, by ``make
       hold-selftest``
     - a stand-in for the ECO's child sessions
       (``tests/faults/hold_attempts/openroad``) whose every routing
       session stops with DRT-1231 on a pin of an unchanged cell
     - six attempts, then ``hold_eco: not routed in 6 attempts``, error
