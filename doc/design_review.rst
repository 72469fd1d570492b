Design review
=============

The plan was reviewed against the requirements, before design work and again after the tile pipeline, the snapshot and the stop were settled. Each review worked concrete cases through the plan. Every finding below has its failing case, its severity, the fix now in the plan or the interface document, and the test or run that shows it. Rows R-1 to R-11 come from the second review, rows S-1 to S-6 from a third reading of the plan against the requirements, rows F-1 to F-4 from a review of the floorplan change that followed the engine's first global routes (90 um spine, pins in the channels), row F-5 from the first detailed route. Rows DR-25 to DR-27 were found by reading the first full pass's sign-off reports against the plan, and rows DR-28 to DR-31 by a review of the two later changes to the plan (the reset of the AHB outputs and the one bump lattice), worked from the requirements and the corrected plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - Inverter chain a to b to c with a = 1. With one decay per step, the 0 at strength 4 written to c in pass 1 is never withdrawn, and c ends X instead of 1.
     - Home slots decay at every pass start. A pass is changed if a slot ends it in another state than the pass before.
     - bench ``basic``: inverter chain, latch
   * - DR-2
     - high
     - Word 127 of pass 1 sets g, and word 0 of pass 2 reads g before that write lands, so pass 2 counts as unchanged and the step stops early. Exports taken at the wrap miss the same writes.
     - Writes are forwarded to every later group, flags cover every write of the pass, and exports come from the snapshot taken after the last write.
     - bench ``boundary``: last word to word 0, export written by the last word
   * - DR-3
     - high
     - ``PASS_WORDS`` = 4: an import of pass p lands after pass p+1's flag closed, and the step stops with a dependent node never evaluated.
     - Flags close after every import of the pass. The lower bound is 10 words after R-1.
     - bench ``boundary``: 10 and 128 words, 9 refused
   * - DR-4
     - high
     - An 8-beat response with ``resp_ready`` low after beat 1: about six beats are in flight, and a 2-entry skid buffer drops some.
     - 8-entry response queue, beats issued against credits.
     - bench ``random``: random ``resp_ready`` back-pressure
   * - DR-5
     - high
     - START, then a graph write in the next ``fclk`` cycle: the write gets OKAY before the step is seen running, then lands mid-pass or is dropped.
     - ``fclk`` busy flag set when START is accepted, cleared by a ``STATUS`` read that shows the step ended.
     - bench ``ahb``: START then write, end then write
   * - DR-6
     - medium
     - A record in tile B drives import slot 0, which the exchange rewrites every pass, so no pass is ever unchanged.
     - A record that would write an import slot is a no-op.
     - bench ``boundary``: record with an import slot as drain
   * - DR-7
     - medium
     - A pull-down at strength 7 leaves its output at strength 7, which decay keeps, after its gate falls.
     - Record drives saturate at strength 6. Strength 7 comes only from stimulus.
     - bench ``basic``: pseudo-nMOS gate
   * - DR-8
     - high
     - Synchronous resets behind closed clock gates never act, so after unpark the lane stages keep power-up values and the first pass writes them.
     - Every gate enable includes its flops' reset, and lane gates open while a group is in flight.
     - sign-off bench on the synthesized and final netlists from three random starts and from all ones; ``tests/four_state``
   * - DR-9
     - high
     - Park or rail loss right after convergence clamps the exports, and the response sends zeros that look like legal states.
     - A step ends when the last response beat is taken. Park waits for it. Rail loss cancels the remaining beats and sets ``FAULT``.
     - bench ``power``: park during a step, rail loss in each phase
   * - DR-10
     - medium
     - Engine reset while the tiles are on, then an immediate unpark: the stale ``rail_ack`` = 1 skips the handshake.
     - After a reset or a fault the sequencer waits in the parking state until ``rail_ack`` is low.
     - bench ``resets``: engine reset while on, unpark in the first cycle after
   * - DR-11
     - high
     - ``erst_n`` alone for a few cycles resets one side of the command queue, so old entries are replayed or a read returns the wrong word with OKAY.
     - Replaced by the fix of DR-29: the queue and the read return are in the fabric reset's domain on both clocks, so an engine reset alone touches neither side. Minimum lengths in cycles of the slower clock that each reset reaches, 20 ns at the nominal clocks.
     - bench ``resets``: each reset alone at 20 ns, in each cycle of a graph read and write; bench ``engine_reset_bus``
   * - DR-12
     - medium
     - ``ahb_hreadyout`` unknown during ``frst_n``, and a transfer in the first cycle after reset gets OKAY and is dropped.
     - Replaced by the fixes of DR-25 and DR-28: ``ahb_hreadyout`` comes from ``fclk`` registers and is known from the third ``fclk`` edge of the reset. The first transfer after a reset waits and is carried out.
     - bench ``resets``: a transfer in the first cycle after each reset; bench ``fabric_release``
   * - DR-13
     - high
     - The isolation register is unknown for several edges at power-up, so X from the tiles enters top flops.
     - The clamp enable ORs the raw ``erst_n``. The board drops ``rail_ack`` 10 ns before ``VDD_EV`` fails. A fault clears every register fed by a tile.
     - ``tests/four_state``: isolation run with tile outputs X, and the sweep of the ``erst_n`` assertion
   * - DR-14
     - medium
     - Scan shift toggles ``rail_req`` and the SRAM address, enable and write flops.
     - ``test_mode`` holds ``rail_req`` high, and the SRAM chip enables are off while ``scan_en`` is high.
     - ``tests/scan_shift``: ``rail_req`` high and no SRAM chip enable in every shift cycle
   * - DR-15
     - medium
     - START while parked returns zeros, ``PASS_WORDS`` = 0 never ends a pass, and registers change mid-step.
     - START only when on, a legal range for every register, step registers refused while busy, an abort command.
     - bench ``ahb``: every range at and beyond its limits
   * - DR-16
     - medium
     - A byte write puts bus garbage into three record fields.
     - ERROR for any transfer that is not 32-bit and aligned.
     - bench ``ahb``: each size and alignment
   * - DR-17
     - medium
     - Back-to-back writes to one word: the second read-modify-write reads before the first lands, and the queue has no full stall.
     - The pending word is forwarded, and the 8-entry queue holds the bus when full.
     - bench ``ahb``: both records of a word back to back, ``fclk`` 1% fast
   * - DR-18
     - medium
     - A 1.0 ns bound on Gray pointer bits launched every 1 ns allows a torn pointer in ``fclk``.
     - 0.8 ns on the ``eclk``-launched pointer bits.
     - SDC bound; signoff ``crossings``
   * - DR-19
     - low
     - ``scan_en`` is constant in every mode, so its network is never timed.
     - Shift mode times ``scan_en`` as an input.
     - signoff timing, shift mode
   * - DR-20
     - low
     - The platform marks ``SDF*`` and ``ICG*`` don't-use, so a stock flow has no scan flops or clock gates.
     - The flow overrides the list.
     - ``scripts/check_floorplan.tcl`` in CI: every flop a scan flop, every chain complete
   * - DR-21
     - high
     - The SRAMs load the spine at 1.6 W/mm2, and one source point per bump reads about 2.7%, over the top's share.
     - Sources as points on the straps under each 16 um pad, shares of 0.625% and 2.375%.
     - signoff ir at both levels
   * - DR-22
     - high
     - Alternating ``VDD_EV`` and ``VSS`` in one 50 um lattice leaves one ``VDD_EV`` bump per tile.
     - First fix (each rail on its own lattice, ``VSS`` offset by 25 um) withdrawn by DR-26. The measured tile power is 3.8 mW, and the origin of DR-31 gives every tile its own ``VDD_EV`` site.
     - signoff ir at the top with the one-lattice bump table
   * - DR-23
     - medium
     - SRAM inputs need 55 ps of hold plus 8 ps, and flop clock-to-output at FF is about 48 ps, so about 1,050 SRAM pins fail hold.
     - SRAM clocks are tapped ahead of their channel registers.
     - hold at FF in signoff timing
   * - DR-24
     - medium
     - Dividing the limit by 1.25 also scales the SRAMs' fixed 2.0 mW.
     - SRAMs taken at 1.6 mW at measured power.
     - signoff power and ir
   * - DR-25
     - high
     - The plan drove ``ahb_hreadyout`` and ``ahb_hresp`` from the raw ``frst_n`` pin. Its 1.0 ns bound as an asynchronous input and the 1.0 ns AHB-Lite output budget on a 2.0 ns period leave no time: -259.4 ps at SS in the engine's sign-off.
     - No raw reset pin reaches an output port. The AHB outputs come from ``fclk`` registers, and the master shares ``frst_n``.
     - engine signoff ``slack`` in ``func`` and ``evoff``; bench check that the AHB outputs change only at an ``fclk`` edge
   * - DR-26
     - high
     - Each rail on its own 50 um lattice, ``VSS`` offset by 25 um, puts supply and ``VSS`` bumps 35.4 um apart and counts about twice the bumps that a 50 um pitch allows, so the IR check passes on bumps the package cannot provide.
     - One 50 um lattice for every rail, supply and ``VSS`` sites alternating. One bump table drives the M9 pads, the M8 straps, the IR sources, the LEF and the integration notes.
     - signoff ``ir`` at the top on the one-lattice sources; ``scripts/check_floorplan.tcl`` with its bad table ``tests/cases/floorplan_bad_bumps.tcl``
   * - DR-27
     - medium
     - ``PASS_WORDS`` of 8 or 9: the first groups of a pass read before the last imports of the previous pass land.
     - ``PASS_WORDS`` is 10 to 128, and 9 is refused.
     - bench ``boundary``: late import into group 0 at 10 words, refusal of 9
   * - DR-28
     - high
     - With registered AHB outputs, a NONSEQ read presented at F1 after ``frst_n`` rises is answered at F3 from reset values with OKAY, before the front end has left its synchronized reset.
     - The address-phase register has no reset. A transfer sampled while the synchronized fabric reset is asserted is held with wait states until the front end is out of reset.
     - bench ``fabric_release``: transfers sampled at F1, F2 and F3 at 7 phases of ``frst_n`` against ``fclk``
   * - DR-29
     - high
     - ``erst_n`` alone resets the two sides of the command queue at different times, so a write answered OKAY in between is lost, and a full queue holds the bus for the whole reset.
     - The host path is reset by ``frst_n`` only, synchronized into both clocks, and posted writes drain during an engine reset. The specification states what a register access does during an engine reset.
     - bench ``engine_reset_bus``: ``erst_n`` alone in each ``fclk`` cycle of a graph write, a graph read and register accesses
   * - DR-30
     - medium
     - ``stim_ready`` and ``resp_valid`` gated by the raw ``erst_n`` fall at any point of the ``eclk`` cycle, inside the aperture of the outside flops.
     - Both are registers, forced idle by the synchronized engine reset one edge before the logic behind them enters reset.
     - bench ``engine_reset_ports``: ``erst_n`` at 5 phases against ``eclk`` in a stimulus and a response burst
   * - DR-31
     - high
     - With the lattice origin left open, some choices leave two tiles with only ``VSS`` sites over them or the spine with one row of sites. A 351.27 um wide engine cannot abut its neighbours on a 50 um lattice.
     - Outline 350 x 250 um. The floorplan stage derives the origin so that every tile has a ``VDD_EV`` site wholly over it and the spine holds two rows (7 ``VDD``, 11 ``VDD_EV`` and 17 ``VSS`` sites).
     - ``die_area_um2`` goal at sign-off; ``scripts/check_floorplan.tcl``; signoff ``ir`` on every rail
   * - R-1
     - high
     - ``PASS_WORDS`` = 8 with four exchange phases: the phase-3 import lands at the pass end, after group 0 of the next pass has read, so that group sees the import of two passes back. A step converged with ``PASSES`` = 3 and response 0x00 where a fourth pass would change slot 40.
     - ``PASS_WORDS`` from 10 to 128, so the last import (8 cycles after a pass end) lands before the next pass reads.
     - bench ``boundary``: the case at 9 (refused) and 10 words
   * - R-2
     - high
     - A fabric reset alone cleared the busy flag while a step ran, so graph writes got OKAY mid-step.
     - The fabric reset sets the busy flag, which only a ``STATUS`` read with ``RUNNING`` = 0 clears.
     - bench ``resets``: fabric reset mid-step, then a graph write gets ERROR
   * - R-3
     - medium
     - A zero-wait write decided from ``ahb_hwdata`` has 2,000 - 1,000 - 1,000 - 60 = -60 ps for the decision.
     - The value check of a register write is registered, so the write gets OKAY after one wait state, and ERROR after two where its value fails a check. A graph write is decided from its address phase.
     - signoff timing of the AHB-Lite ports, bench ``ahb``
   * - R-4
     - medium
     - Decay applied only in the node file: the first groups of a pass read undecayed strengths, and a step converged one pass late with response 0x10 instead of 0x00.
     - Decay is applied to the reads of the first three groups and to the forward of the first group.
     - bench ``random`` against the reference model
   * - R-5
     - low
     - ABORT near the stop decision or during the stimulus phase had no stated outcome.
     - ABORT taken before the stop decision wins. During stimulus it closes the port, and every beat transferred, one in the ABORT's own cycle included, reaches its import slots before the step ends.
     - bench ``abort``: while idle, during passes, in the stimulus and in the response, and the last stimulus beat offered 0 to 20 cycles after an ABORT write
   * - R-6
     - low
     - A read whose address phase came just after ``erst_n`` fell was promised to be held, but gets ERROR.
     - Replaced by the fix of DR-29: the slave is in the fabric reset's domain only, and a read waiting during an engine reset is answered.
     - bench ``resets``: engine reset in mid-step with a ``STATUS`` read pending; bench ``engine_reset_bus``
   * - R-7
     - low
     - A transfer during ``frst_n`` low completes with OKAY and is dropped, with no stated outcome.
     - Replaced by the fixes of DR-25 and DR-28: the master shares ``frst_n`` and presents no transfer while it is low, the transfer in progress when it falls may end in any way, and a transfer sampled before the slave leaves reset waits and is carried out.
     - bench ``resets``: fabric reset at each cycle of a read and a write; bench ``fabric_release``
   * - R-8
     - low
     - Per-bit synchronizers of a 2-bit ``POWER`` can show "on" for a cycle during parking.
     - Two single-bit levels, on and parked, each with its own synchronizer.
     - signoff crossings
   * - R-9
     - low
     - The trace stages are scan flops, so ``trace_out`` carries scan data while ``scan_en`` is high.
     - The trace delay is promised while ``scan_en`` is low.
     - every bench run checks ``trace_out`` against ``trace_in`` two ``fclk`` edges earlier
   * - R-10
     - low
     - Counted from the pass end, exchange phases 1 to 3 reach the destination in 6 to 8 cycles.
     - The window is counted from the edge at which the source tile takes the beat select, 5 cycles for every phase. Later phases wait for the tile's one export port, which the plan fixes at 40 bits.
     - bench ``boundary``: import visible from group k + 7
   * - R-11
     - low
     - A register beside the tile on ``seq_changed`` would move the tile stop to 5 cycles after the pass end.
     - ``seq_changed`` and ``xb_export`` go through the clamps straight to the reduction and crossbar registers.
     - bench ``random`` against the reference model
   * - S-1
     - high
     - A pull-up in group 10 and a weak pull-down in group 11 drive one node. If group 11 read the node before group 10's write landed, it would overwrite the stronger drive every pass.
     - Already handled: every group sees the writes of all earlier groups through the forwards at T1 and T2.
     - bench ``basic``: drivers in consecutive groups
   * - S-2
     - high
     - A chain from word 127 to words 1 and 0 would need three passes to settle if a write were first readable two groups later, so one unchanged pass would stop the step early.
     - Already handled: a write is readable by the next group, and with ``PASS_WORDS`` of at least 10 every import lands before the next pass reads. The fixed-point argument of the interface document covers imports seen from group k + 7.
     - bench ``basic``: chain across the pass boundary, late import
   * - S-3
     - medium
     - A reader placed between a node's weak and strong drivers sees the weak value, and the wrong result is stable.
     - Settled in the specification as a rule for the graph compiler. The engine does not check it, and the testbench pins down the order-dependent result.
     - bench ``basic``: graph that breaks the ordering rule
   * - S-4
     - high
     - Export beats read after the next pass has decayed and rewritten the node would send a mid-pass state.
     - Already handled: exports and the response come from the snapshot taken at the pass end.
     - bench ``basic``: end-of-pass export through an exchange
   * - S-5
     - medium
     - Separate 50 um lattices per rail with VSS offset by 25 um put supply and VSS bumps 35 um apart, twice the bumps that one alternating 50 um lattice gives.
     - Fixed by DR-26 and DR-31: one 50 um lattice, supply and ``VSS`` sites alternating.
     - floorplan check of the bump table, signoff ir at the top
   * - S-6
     - high
     - A fabric reset alone cleared the busy flag during a step, and an engine reset alone could leave busy set for ever.
     - Already handled: the fabric reset sets busy, an engine reset ends the step so ``STATUS`` returns ``RUNNING`` = 0, and a START the engine cannot run ends at once with ``ABORTED``.
     - bench ``resets`` and ``basic``: each reset alone during a step
   * - F-1
     - high
     - M1 to M6 blocked over each tile's whole outline also cover the tile's own pins on its spine-facing edge (1,024 record bits and the rest), which the detailed router then cannot reach.
     - The blockage stops 2 um short of the spine-facing edge.
     - engine detailed route and sign-off ``routing``, ``lvs``
   * - F-2
     - high
     - 144 ``trace_*`` M6 pins an edge at 0.128 um pitch cross four M6 straps of the spine grid, so 40 to 44 trace bits would short to ``VDD`` or ``VSS``.
     - The west and east pins skip the straps of their layer and sit on their layer's tracks.
     - sign-off ``drc`` and ``lvs`` at the top
   * - F-3
     - medium
     - The tile branch and the register tree part at the ``eclk`` port, so a path across a tile pin gets almost no common-path credit. With 5% derate on about 530 ps of clock at each end, such a path loses about 52 ps of setup at SS against the plan's data-only budget.
     - Not changed in the tree. The routed figures decide: flat timing times every path across a tile pin with both clock paths derated, and sign-off times the top's side.
     - ``tests/flat_timing``, ``tests/clock_arrival``
   * - F-4
     - low
     - The clock-tree script stopped adding register-tree stages without measuring the last one, and never failed when the tile pins stayed late.
     - The script measures again after the last stage and stops with an error when the tile pins come more than 15 ps after their target.
     - engine clock-tree stage log
   * - F-5
     - high
     - Edge pins placed at a fixed pitch from a centre point and SRAMs placed 2 um from the spine edge left pins off their routing tracks (``eclk`` 0.4 of an M7 pitch off, SRAM pins 10 nm off M4). Detailed routing stopped with ``DRT-0255`` on 31 such nets.
     - Edge pins are snapped to their layer's tracks and SRAMs to a 48 nm grid in y, which puts every SRAM pin on an M4 track.
     - engine detailed route


Rows covered by layout runs
---------------------------

Rows whose cover is a layout or sign-off check hold only once a run of the present flow shows them. On the 350 x 250 um outline they are shown by the engine's sign-off run in the clean-checkout build of commit f1057d2 (run record: Build of the stimulus fix), which gave SIGNOFF PASS with 29 checks after the closing ECO round, and by the own checks on the same layout.

.. list-table::
   :header-rows: 1

   * - Rows
     - Shown
     - Open
   * - DR-19, DR-23, DR-25, R-3
     - Every timing item passed in ``func``, ``evoff`` and ``shift`` at SS, TT and FF (setup +8.3 ps, hold +6.7 ps); no raw reset pin reaches an output, and every port path has its slack in the report.
     - none
   * - F-1, F-2, F-5
     - Route with no violation after three ECO rounds; sign-off ``drc``, ``lvs`` and ``routing`` passed.
     - none
   * - DR-18, R-8
     - ``crossings`` passed, the Gray pointer bit's register name included.
     - none
   * - DR-21, DR-22, DR-24, DR-26, DR-31
     - ``ir`` passed on every rail with the tiles' own power and the one 50 um bump lattice: ``VDD`` 1.66%, ``VDD_EV`` 0.37%, ``VSS`` 1.30% against 1.9%; the ``die_area_um2`` goal passed at 87,500 um2. ``scripts/check_floorplan.tcl`` runs in CI on the bump table.
     - none
   * - F-3
     - ``tests/clock_arrival`` passed: every tile copy's mean within 11.9 ps of the spine's at SS and 7.8 ps at FF. ``tests/flat_timing`` passed in every mode (setup +174.4 ps at SS, hold +22.3 ps at FF).
     - none
   * - F-4
     - The clock-tree stage ended within its 15 ps bar (tile pins at 327.8 ps against a target of 338.3 ps at SS), and ``clocks`` passed with ``port_skew`` of ``eclk`` at 39.0 ps against 50.
     - none
   * - DR-14
     - ``tests/scan_shift`` passed on both final netlists, the engine's 22 chains included.
     - none
