Verification runs
=================

The testbench (``tb/sle_engine_tb.sv``) and its reference model (``tb/sle_model_pkg.sv``) were written from the interface specification and run on the RTL under the sign-off command's bench rules. The tile is tested where it stands, through the engine testbench, in all eight copies.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``basic``
     - register reset values, inverter chain, latch, pseudo-nMOS gate and strength saturation, X gates, every kind of no-op record, group order, cross-word merge, last word to word 0, node-file read ports in every group, drains 128 to 159, decay of a withdrawn drive
   * - ``workload``
     - the peak workload (every record conducts, every home node toggles each pass), two pass limits, evaluations per cycle
   * - ``random``, seeds 1 and 2
     - random graphs and schedules against the model, response back-pressure, stimulus gaps, park and unpark
   * - ``ahb``
     - every size, alignment, address and legal range, busy rules, back-to-back record writes, a full command queue, ``fclk`` 1% fast, 28 pipelined reads with ``fclk`` at 2.7 ns and at 5.0 ns
   * - ``power``
     - every power state and transition, rail loss in each phase, a ring through every home slot, tile reset and stop restore, the exact ``STATUS`` after a rail fault while idle after a converged step and after 1, 6, 15 and 29 beats of a response taken at full rate
   * - ``resets``, seed 3
     - each reset alone at 20 ns in each cycle of a transfer, in mid-step, both together, first transfer after each reset, and each reset at its minimum in cycles with slow clocks (``eclk`` 2.0 ns and ``fclk`` 4.0 ns, 1.0 ns and 3.0 ns, and ``erst_n`` alone at 3.0 ns and 2.0 ns)
   * - ``boundary``
     - ``PASS_WORDS`` 7, 8, 9, 129 refused and 10, 128 taken, import seen from group k + 7, pass limit 255, long response stalls, stimulus beats offered, changed and withdrawn while ``stim_ready`` is low
   * - ``abort``
     - ABORT while idle, during passes, during the stimulus and during the response, in the marker cycle, and against the transfer of the last stimulus beat
   * - ``engine_reset_bus``
     - ``erst_n`` alone at each ``fclk`` cycle of graph writes, graph reads, register accesses, UNPARK and START, and a START queued behind 28 write pairs that reaches the engine before, in and after the reset

Figures
-------

The figures below come from ``signoff run signoff/sle_engine.toml --only lock,design,bench`` and ``--only coverage,mutants``, and from the tile's whole sign-off run, all on the RTL and testbench of commit 9bebe7e.

.. list-table::
   :header-rows: 1

   * - Check
     - Engine
     - Tile
   * - bench, 9 runs
     - all pass, about 12 s of simulation
     - all pass (as the engine)
   * - evaluations per cycle
     - 32.0
     - not applicable
   * - coverage, lines and branches
     - pass (90% bars)
     - pass
   * - mutants, 30 drawn
     - 30 caught
     - 28 caught
   * - mutants in control logic, 20 drawn
     - 20 caught
     - 19 caught

The first mutant runs left eight engine survivors and six tile survivors, each answered with a test: a full command queue with the engine clock slowed, a zero-wait burst of graph writes, a ring of inverters through all 128 home slots of every tile, a park after an abort in the stimulus phase, lane 2 gate reads in every group with an X in slot 8g+4, lane 3 drains 128 to 159, and a decay of slot 101 that decides a later merge.

Three tile mutants survived those runs. Each is now proved equivalent to the RTL by ``tests/mutant_equivalence/run.sh``, which ``scripts/own_checks.sh`` runs as ``mutant_equivalence``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port sees it
   * - ``sle_node_file.sv`` line 63, write-slot select of group 0 stuck (any change to its data input, or its select stuck at 0)
     - Group 0 holds import slots 0 to 7. A record whose drain is below 32 is a no-op and never sets the group's write flag, and imports do not use this select.
   * - ``sle_node_file.sv`` line 155, reset term of the difference flop of slot 152 stuck at 1
     - It differs only after the first edge of a tile reset. The engine holds the tile reset for 16 cycles or longer, the flop is reloaded with 0 at the second edge, and ``seq_changed`` is low during the reset.
   * - ``sle_node_file.sv`` line 123, strength-7 test in the decay of slot 95 stuck at 1
     - A home slot never holds strength 7: records saturate at 6, merges never exceed their stronger input, stimulus and exchange write only import slots, and the two records of one word never write the same node.

Surviving tile mutants
----------------------

Each proof runs on the original tile with a checker beside it that reads the tile's registers, and SymbiYosys proves the checker's assertions by k-induction (yices, 20 solver steps, which are 10 ``eclk`` cycles). The checker computes what the mutant changes, so it is the miter of the original and the mutant reduced to the one signal that the mutation touches. For the first and third mutants the proof shows that the mutated expression equals the original one in every reachable state. For the second it models the mutant's difference flop on the same gated clock and shows that it equals the original whenever the tile reads it. From equal states the mutant then takes the same steps as the original, so no port can tell them apart.

The clock gates are modelled as the kit's latch and AND, and the solver runs with ``multiclock on`` and ``eclk`` toggling on every step. Every tile input is free in every step, ``scan_en`` included, under these port assumptions, which the engine gives the tile:

* the registers power up unknown and ``rst_n`` is low for the first 6 cycles (the engine holds it for 16);
* a later tile reset lasts 2 cycles or more (the engine holds it for 16);
* for the third mutant only, while ``rec_valid`` is high the two records of one SRAM word are never both active with the same drain, where active means a type other than none, a drain from 32 to ``NODES`` - 1 and a gate and source below ``NODES``.

.. list-table::
   :header-rows: 1

   * - Proof
     - Invariants proved
     - Prove
     - Cover
   * - ``group0_select``
     - No lane ever selects group 0, since each lane holds a type other than none only with a drain of 32 or more
     - pass, 21 s
     - a lane write after the reset, reached
   * - ``reset_differs``
     - The modelled mutant flop equals the original except in the cycle after the first cycle of a tile reset, when ``reset_n_q`` is low. From the second reset cycle on, no lane write or decay is pending and slot 152 and its snapshot hold 0.
     - pass, 23 s
     - the mutant flop differing inside a reset, reached
   * - ``decay_input``
     - Slot 95 and its snapshot never hold strength 7. The helpers: every lane's record strength is 6 or less, a lane whose drain is 95 read it below 7, a write to node 95 carries less than 7, the group and slot selects of a write match its node, forward matches and other-word matches agree with the drains, the word rule holds in the input and read stages, lanes with one drain read it alike, and lanes that write node 95 in one cycle carry the same state.
     - pass, 134 s
     - a merged write of lanes 0 and 2 into slot 95, and a decay of slot 95 from strength 6, reached

The cover runs show that the assumptions leave the tile running: each of them reaches its events within 21 solver steps. The figures are from the RTL of commit fa0312f, whose tile files the reset scheme of findings DR-25 and DR-28 to DR-30 leaves unchanged.

A proof that fails, times out or ends undecided fails the run. Two deliberate bad cases in ``tests/cases/`` show it failing. ``run.sh --bad group4_select`` claims the same of group 4 (slots 32 to 39, which records do drive), and the base case finds a lane write into it at step 19. ``run.sh --bad decay_without_word_rule`` drops the word rule, and the base case finds lanes 0 and 1 writing node 95 in one cycle with states 0b01010 and 0b10101, whose OR in the node file is strength 7. The next decay of slot 95 is where the mutant acts, so only a graph that breaks the word rule, which the specification forbids, can exercise it. Both cover runs still pass.

Surviving engine mutant
-----------------------

The engine's mutant run leaves one survivor: ``sle_sequencer.sv`` line 436 (438 from commit 1bdecfc on), ``outstanding_dropped[0]`` stuck at 1, so that every response beat taken leaves an odd credit count. The count is read only by the issue condition (``outstanding_q[3]``) and by itself. No ``STATUS`` bit, trace output, step end or park condition reads it, and it is cleared at the start of every response and on a rail fault, so the odd count that the mutant leaves after a response is never seen.

Within a response the sequencer issues a beat in every cycle from the first, and a beat can be taken 6 cycles after its issue, so both counts are 6 at the first take. If that take comes with an issue, the mutant's count becomes 7 with 6 beats outstanding, and while beats remain it stays at 7 or 8, one above the beats outstanding. The mutant therefore allows 7 beats outstanding where the sequencer allows 8, and it holds back a beat in a cycle in which the sequencer issues its eighth. Seven beats cover the 6-cycle loop, so the response queue never runs dry where the sequencer's would not, and ``resp_valid`` is the same in every cycle. Both queues hold the same beats in the same order and are popped in the same cycles, so every transferred beat is the same beat. The mutant reads that beat's tile export later, but the export comes from the tile's snapshot, which holds still through the response, as the two snapshot proofs below show.

``tests/mutant_equivalence/response_credit.sv`` checks this on the sequencer, the crossbar and the response FIFO as the engine connects them. Beside them it counts credits, issued beats, beats in flight and queue fill twice, once with the sequencer's rule and once with the mutant's, and asserts that the first copy equals the RTL registers in every cycle, so the copies differ only in the mutated bit. The claim is that the second copy's queue shows valid in exactly the cycles in which ``resp_valid`` is high. Besides the modelled issue and queue state, the mutated count reaches only the beat selects (``export_beat_q`` and ``resp_tile_q``), which carry data, and every other register sees it only through the taken beats, so every other output follows. The helper invariants tie the step state to the pass-end delay line and the credit count to the beats in flight, pin the issue ramp before the first take, and require that for each k from 0 to 5 the mutant's queue has as many beats due within k cycles as the sequencer's, counted up to k + 1. These assumptions are made:

* the reset follows the port enable by one cycle, as in the bridge, and is low for the first 3 cycles;
* ``scan_en`` is low, as the integration notes require in functional use;
* no write to ``RESP_BEATS`` or ``RESP_SOURCE`` reaches the sequencer while a step runs, because the slave answers ERROR to a step register access while busy.

Every other input is free in every step, and register writes are not held to their legal ranges. An engine proof adds a bmc run (abc bmc3, 140 steps) to the prove run. A cover run in smtbmc is too slow for events some 50 cycles past the reset (a trial to 110 steps had reached step 82 after 30 minutes when it was stopped), so ``run.sh`` turns each cover of an engine proof into an assertion of its negation, and abc bmc3 must break it.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``run.sh``, ``response_credit`` prove
     - pass, 18 s
   * - ``run.sh``, ``response_credit`` bmc
     - pass to step 140, 132 s
   * - ``run.sh``, ``response_credit`` reach
     - the mutant holds back a beat that the sequencer issues, step 99, 195 s
   * - ``run.sh --bad response_credit_six``
     - fails: induction breaks the valid claim, and bmc finds a counterexample at step 107
   * - ``run.sh --bad group4_select`` and ``--bad decay_without_word_rule``
     - fail at step 19, as before

The bad case ``tests/cases/mutant_equivalence_response_credit_six.patch`` lets the second copy issue only while fewer than six beats are outstanding, as ``bench_response_credit_short.patch`` does in the RTL. In its counterexample a 7-beat response runs with ``resp_ready`` high, the second copy issues its seventh beat a cycle late, and its queue is empty when the last beat is due. The whole ``run.sh`` passes in 12 min 24 s, with the three tile proofs unchanged. The figures are from the RTL of commit 1bdecfc.

Two more proofs show that the snapshot holds still. ``tests/mutant_equivalence/export_snapshot.sv`` checks the tile alone. The snapshot's clock gate opens only in a tile reset or for a pass end at the write stage with the stop register low, and the proof states this on the tile pins. An exported entry (slots 32 to 63) can change from cycle t to cycle t + 1 only if ``rst_n`` was low in cycle t - 1, or ``seq_stop`` was low in cycle t - 1 and ``seq_pass_end`` was high in cycle t - 3. The proof also asserts that in cycle t ``xb_export`` is the beat that ``seq_export_beat`` selected in cycle t - 2, read from the entries of cycle t - 1, or 0 when ``rst_n`` was low in cycle t - 2, so nothing else reaches the export pin. The only assumption is that ``scan_en`` is low, because scan shift opens every clock gate. There is no reset assumption, so both claims hold from any state.

``tests/mutant_equivalence/response_snapshot.sv`` checks the sequencer, the crossbar, the response FIFO and one SRAM pair, connected as in the engine. Every pair takes the same sequencer outputs and reset, so one pair stands for all eight. The claim is that in every cycle of the response phase, from the cycle after the stop decision to the one in which the last beat is taken, the tile reset is off, ``seq_stop`` is high and isolation is off. On the same pin history as the tile proof, it also asserts that no tile may load its snapshot in the cycle after each such cycle. The exported entries therefore hold from the second cycle of the response phase until two cycles after the last take. A beat is read from the export pin four cycles after its issue, and ``response_credit`` shows that neither the sequencer nor the mutant has a beat outstanding outside the response phase, so every read of a response in either design sees the same entries. The assumptions are the reset and ``scan_en`` rules of ``response_credit``, without its rule on step register writes, and one more:

* no CTRL write carries START and PARK together, because the slave takes one command per write. The sequencer alone would take both, and the step would then run with the tile reset asserted.

The helper invariants tie the tile reset and isolation to the power state, and a running step or a waiting PARK to the tiles being on. The cover shows a pass end reaching the tile pins during a response. That takes a pass shorter than the 10-word minimum, which the free register writes allow.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``run.sh``, ``export_snapshot`` prove
     - pass, 35 s
   * - ``run.sh``, ``export_snapshot`` cover
     - after a tile reset, a pass end loads the snapshot (step 17), and a stop that rises after a pass end has entered the tile holds off its load (step 15), 36 s
   * - ``run.sh``, ``response_snapshot`` prove and bmc
     - pass, and no counterexample to step 140, 6 s
   * - ``run.sh``, ``response_snapshot`` reach
     - a pass end reaches the tile pins during a response, step 83, 10 s
   * - ``run.sh --bad export_snapshot_stop_pin``
     - fails: the base case breaks the load claim at step 7
   * - ``run.sh --bad response_snapshot_past_end``
     - fails: bmc finds a counterexample at step 85

The bad case ``tests/cases/mutant_equivalence_export_snapshot_stop_pin.patch`` takes the stop pin of the load cycle in place of the stop register, which follows the pin a cycle later. ``tests/cases/mutant_equivalence_response_snapshot_past_end.patch`` claims the tile pins one cycle past the response phase. In its counterexample the engine reset and a rail fault both come in the first cycle of a response, and the tile reset is asserted in the next. With both proofs the whole ``run.sh`` passes in 12 min 7 s, on the same RTL. Each bad case is a patch that ``run.sh --bad`` applies to a copy of its proof, and the two engine proofs take the sequencer, crossbar and response queue from one include (``response_path.svh``). After that change the whole ``run.sh`` passed again (about 15 minutes, beside the bad-case runs), and the five bad cases failed at the same steps as before: 19, 19, 107, 7 and 85.

Two things are not covered. In cycles with ``resp_valid`` low, ``resp_data`` shows stale queue entries, which the interface leaves undefined, and the proof does not compare them. The snapshot proofs also end at the tile's export pin. The export then passes the isolation clamps, which close as soon as ``erst_n`` falls, while ``resp_valid`` stays up until E3 (see the interface specification, Engine reset). A beat that the crossbar reads at E1 therefore carries 0 and can still be taken at E3. The mutant reads some beats a cycle or more after the sequencer does, so a beat that the sequencer read before the fall and the mutant read at E1 would reach the host with different data. The sequencer itself can send such a zero beat when it reads a beat at E1 with its queue empty. The interface specification (Engine reset) therefore says that beats transferred after the fall can carry 0 and that you must discard a response that an engine reset cuts short, so the two designs differ only in data that the host discards. No proof covers this case. The bench test ``engine_reset_ports`` takes response beats across an ``erst_n`` fall and compares them with the model, and in its five response cases every such beat matched, so none of them reaches a beat read after the fall, and the mutant survives it. ``signoff``'s mutant run still counts the mutant as a survivor, and its bar passes with it.

The first version of the proof needed a fourth assumption, that no ABORT is taken in the marker cycle (the last settle cycle), because of a fault in the sequencer. Such an ABORT ended the step, but the marker still set ``s0_end_q``, and 10 cycles later the stop decision acted with no step running. ``CONVERGED`` or ``LIMIT`` was then set beside ``ABORTED``, ``PASSES`` read 1, and with ``RESP_BEATS`` not 0 a whole response was sent while ``RUNNING`` read 0. The bench test ``abort`` now ends with a sweep that writes ABORT with 7 of 8 stimulus beats taken and offers the last beat 0 to 39 cycles later. On the RTL before commit 1bdecfc it failed::

   fail run/test=abort: BENCH FAIL [  7529.000 ns] resp_valid high with no response owed, after: [  7478.732 ns] abort marker: offset 5, 8 stimulus beats, 0 response beats, STATUS RUNNING 0 CONVERGED 0 LIMIT 0 ABORTED 1 FAULT 0 POWER 2 PASSES 1

Commit 1bdecfc keeps the marker back in a cycle that takes an ABORT, and the bench passes (``signoff run signoff/sle_engine.toml --only lock,design,bench``: 16 of 16 items). The assumption was then removed, and the proof above holds without it.

Second entry of the stimulus skid buffer
----------------------------------------

The stimulus skid buffer has two entries, but no bench run fills the second, so its tail write (``rtl/sle_stim_skid.sv`` line 102) is the one uncovered branch in that file. ``tests/mutant_equivalence/stimulus_skid_depth.sv`` proves that the engine never fills it. The proof connects the sequencer and the skid buffer as ``sle_engine`` does, takes the crossbar and response queue from ``response_path.svh``, and leaves ``stim_valid`` free in every step. It asserts that ``filled_q[1]`` is never set and that the tail write condition is never met outside a reset or flush.

START loads the skid buffer's beat count with ``STIM_BEATS``, and the sequencer counts its pops against the same register. Until an ABORT, every beat of the step is therefore still allowed by the skid buffer, held in its head or counted as popped, and a held head always has a beat owed, so the sequencer pops it in that cycle and a new beat goes to the head. An ABORT sets the count to 0, so only a beat in the ABORT's own cycle can still be taken, and the step leaves the stimulus phase only with the head empty. The helper invariants state this: ``stim_ready`` is high only with a count above 0, outside the stimulus phase the count is 0 and the head empty, in the stimulus phase the count, the popped beats and the head add up to ``STIM_BEATS`` before an ABORT and to no more than that after one, and a pending ABORT occurs only in the stimulus phase. The step state helpers are those of ``response_credit``. These assumptions are made:

* the reset follows the port enable by one cycle and is low for the first 3 cycles, as in ``response_credit``;
* ``scan_en`` is low;
* no write to ``STIM_BEATS`` reaches the sequencer while a step runs, because the slave answers ERROR to a step register access while busy.

The proof needs no rule on CTRL values, and register writes are not held to their legal ranges. The cover shows an ABORT reaching the sequencer in a cycle in which the port transfers a beat and the held head is popped, with the tiles on. It is taken from a register, because a combinational cover could be met in the high half of ``eclk``, whose inputs no edge samples. This proof takes ``stim_valid`` where the other engine proofs take ``stim_head_valid``, so ``sequencer_clock_source.v`` now connects the inputs that each proof names (``.*``) and ``run.sh`` reads it with ``-sv``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``run.sh``, ``stimulus_skid_depth`` prove and bmc
     - pass, and no counterexample to step 140, 2 s and 4 s
   * - ``run.sh``, ``stimulus_skid_depth`` reach
     - an ABORT meets a transferred beat and a pop of the held head, step 55, 4 s
   * - ``run.sh --bad stimulus_skid_depth_beats_write``
     - fails: induction breaks the tail write claim, and bmc finds a counterexample at step 53
   * - ``run.sh``, all seven proofs
     - PASS in 9 min 36 s, beside the five older bad cases, which failed at steps 19, 19, 107, 7 and 85 as before

The bad case ``tests/cases/mutant_equivalence_stimulus_skid_depth_beats_write.patch`` drops the rule on ``STIM_BEATS`` writes and the count helpers that rest on it. In its counterexample a step of 32 beats starts (its START write also carries PARK, which the proof allows), and ``STIM_BEATS`` is written with 0 in the cycle of the first transfer. The sequencer then has no beat owed and stops popping, while the skid buffer still allows 31, so the next beat meets the held head and is written into the tail. The rule therefore matters, and it rests on the slave's busy flag, which the proof does not contain.

The proof does not read the beat data (``stim_data`` is tied to 0), so it says nothing about which beat reaches the crossbar. It shows that the tail write cannot occur in the engine, but the coverage run still counts it as an uncovered branch, and the branch stays in the RTL. The figures are from the RTL of commit 1bad434, which is the RTL of release 1.0.

Engine reset through the isolation clamps
-----------------------------------------

The raw ``erst_n`` closes the isolation clamps at once, so the ``eclk`` registers behind the clamped tile outputs (the crossbar's exchange and response registers and the sequencer's changed flag) see an asynchronous change. The sweep run of ``tests/four_state/run.sh`` (bench ``tests/four_state/reset_sweep_tb.sv``) checks that whatever they take in the cycles around the assertion is cleared by the synchronized reset. The tiles are stubbed. The bench loads no-op records into the first 10 words of every SRAM, unparks the tiles, starts a step and asserts ``erst_n`` for its minimum of 20 ns. In each run the stub makes every tile output unknown for one ``eclk`` cycle, from 4 cycles before to 4 after the first edge that sees ``erst_n`` low, and the clamp gate model makes every clamp output unknown from the ``erst_n`` edge until just after that edge. After the reset the bench waits for the engine to park, unparks the tiles and runs a whole step with 4 response beats. From the first sample after ``erst_n`` rises, every top register and output must be known, every register write and ``STATUS`` poll must end with OKAY and known data (the reads that meet the reset are exempt), and all 4 beats must arrive. A run in which no top register went unknown during the reset also fails, because its injection missed.

.. list-table::
   :header-rows: 1

   * - Traffic at the assertion
     - Positions in the pass
     - Cycles
     - Phases of the ``erst_n`` edge (ps after ``eclk``)
     - Runs
   * - passes of 10 words with 4 exchange phases
     - each of the 10
     - -4 to 4
     - 50, 500, 950
     - 270
   * - the same, with ``STATUS`` reads back to back
     - one
     - -4 to 4
     - 50, 250, 500, 750, 950
     - 45
   * - a 32-beat response burst
     - not applicable
     - -4 to 4
     - 50, 250, 500, 750, 950
     - 45

The reset and isolation runs now judge each output during the power-up reset from the edge at which the interface specification (Resets) lets it settle: ``stim_ready`` and ``resp_valid`` from E3, ``rail_req`` from E4 and the AHB-Lite outputs from F3. With the reset scheme of findings DR-25 and DR-28 to DR-30 they come from synchronized-reset registers and are unknown before those edges.

.. list-table::
   :header-rows: 1

   * - RTL
     - Reset run
     - Isolation run
     - Sweep run
   * - commit fa0312f
     - pass
     - pass
     - 360 of 360 pass
   * - reset scheme of findings DR-25 and DR-28 to DR-30, first version
     - pass
     - pass
     - 44 of 360 fail
   * - the same, with the SRAM address gate opened by either reset
     - pass
     - pass
     - 360 of 360 pass

In the passing sweeps, 102 top register wires went unknown during a reset at least once (the list is written to ``sweep_wires.txt``). Besides the registers behind the clamps, an unknown export reaches the spine registers and the response FIFO's first entry, and an unknown changed flag reaches the sequencer's pass issue and, beside every SRAM pair, the pass markers, the stop broadcast, the chip enables and the address register. The reset clears every one of them.

The misses on the first version of the new reset scheme all came from one register. An unknown changed flag that reaches the sequencer's stop decision before the synchronized reset takes effect makes the pass issue unknown, and the address register of every SRAM pair (``u_pair*.addr_q``) loads it::

   four-state: sweep 128/360 passes position 4 cycle 2 phase 500 ps: FAIL, log in build/own/four_state/sweep_passes_4_2_500.log
     four-state: 2282000 ps: erst_n falls
     four-state: 2302000 ps: erst_n rises
     four-state: 2303000 ps: u_pair0.addr_q is unknown
   four-state: 310 samples after the reset, 0 unknown outputs, 1944 unknown flop samples, 0 bus faults, 4 of 4 response beats

That register carries host writes as well and is cleared only when both resets are low, so after an engine reset alone it kept the unknown address until the next SRAM access. Every run at pass position 4 failed, including those whose tile outputs were unknown only after the clamps had closed, so the unknown flag taken at the ``erst_n`` edge was enough. The chip enables were off, so no SRAM access used the address, but the four-state rule was broken. The address register's clock gate now also opens while either reset alone is low, so it reloads the host's address or 0, and every sweep run passes.

A deliberate bad case, ``tests/cases/four_state_sweep_crossbar_reset.patch``, gives the crossbar the fabric reset pin in place of the synchronized engine reset. On commit fa0312f the reset and isolation runs still pass with it, because both resets are low at power-up, and the sweep run fails 81 of 360 runs with unknown exchange registers after the reset.

The two older bad cases still fail the isolation run. With ``four_state_clamp_enable.patch``, which takes the raw ``erst_n`` out of the clamp enable, the sweep run passes, because the synchronized reset also clears what the open clamps let through in the few cycles before the isolation register turns on. Only the power-up isolation run needs the raw pin in the enable. With ``four_state_clamp_bypass.patch`` the sweep run fails 105 of 360 runs, all in the passes scene, because the changed flag no longer passes the clamps, no register takes the unknown injected at the clamps, and a run whose injection reaches no register counts as a failure.

The same sweep also runs on the engine's final netlist, in the netlist part of ``run.sh`` (so ``--netlist-only`` and ``--bad-netlist`` run it too), with the Liberty cell models, the tiles stubbed and zero delay. In the netlist the 344 clamps are four cell types (285 AND2x2 RVT, 35 AND2x2 LVT, 17 AND2x4 LVT, 7 AND2x4 RVT), so a hook on one cell model would miss some and hit other gates. ``netlist_flops.py clamps`` finds them by their RTL names and writes a ``force`` and ``release`` of each clamp's output net, and it fails unless it finds exactly 344. Each run also fails unless all 344 clamp outputs went unknown. To keep the netlist sweep near 10 minutes at 3 jobs, it takes 135 of the 360 cases: every scene at pass position 7, at cycles -4 to 4 and phases 50, 500 and 950 ps (81 runs), and the other nine pass positions at cycles -1 to 1 and phases 50 and 950 ps (54 runs).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Netlist sweep
     - Time at 3 jobs
   * - the previous build's final netlist
     - 135 of 135 pass, 985 flop outputs unknown during a reset at least once
     - 599 s
   * - the same, with ``tests/cases/four_state_netlist_crossbar_reset.py``
     - 135 of 135 fail, with crossbar registers unknown after the reset (for example ``u_crossbar.g_dest[0].cross_q[0]``), two bus faults and extra response beats
     - 2,749 s

The bad case moves the 43 gates that bring the synchronized engine reset to the crossbar's registers onto the fabric reset, as the RTL patch above does. Two of those gates are shared, so it also takes the engine reset from 383 registers of the response FIFO, the sequencer and the stimulus skid buffer. The netlist run alone passes it, because both resets are low at power-up. The count of 985 is per flop output pin and cannot be compared with the RTL's 102 register wires. As on the RTL, the netlist sweep does not catch a clamp fault: ``--bad-netlist clamp_bypass`` passed every sweep run in a trial with 162 cases, and only the netlist run fails on it. On the rebuild's final netlist (stages of commit 2cc923f) the netlist sweep passed as well, 135 of 135 runs in 764 s, run beside that layout's sign-off.

The sweep injects unknowns only at the tile outputs and the clamps. It does not model a metastable reset synchronizer, and the ``fclk`` phase of the ``erst_n`` edge is the same in every run.

Directed cases from the third review
------------------------------------

Five directed cases were added to the ``basic`` and ``resets`` runs: drivers of one node in consecutive groups, a dependency chain across the pass boundary with a late import, an export of the end-of-pass state through an exchange, a graph that breaks the compiler's ordering rule, and each reset alone during a step. The reset case failed on the RTL of commit 2990610::

   BENCH FAIL [ 19495.350 ns] fabric reset alone: 156 of 156 graph writes got OKAY before STATUS showed RUNNING 0

The slave cleared its busy flag on a fabric reset while the engine went on with the step. The flag now sets on the fabric reset, as the interface document says, and every run passes again.

Stimulus beat in the ABORT's cycle
----------------------------------

The bench test ``abort`` ends with a sweep of the last stimulus beat against an ABORT. In each of 21 rounds, tile 0's four import beats are filled by one step, a second step takes beat 0 of two, ABORT is written 5 cycles later, and beat 1 is offered 0 to 20 ``eclk`` cycles after the write starts. A third step with no stimulus copies the import slots to export slots through always-on records, and its four response beats must show beat 1 wherever the port transferred it, and the fill step's beat elsewhere. On the RTL of commit 41ac517 it failed only where the transfer and the ABORT's arrival at the sequencer fall in one cycle (offset 11, every seed tried)::

   BENCH FAIL [ 17097.600 ns] abort last beat, offset 11, beat 1 transferred, read back: import beat 2 of tile 0
       seen     1@2 0@3 X@2 0@6 0@4 X@6 X@3 X@1 (the fill step's beat)
       expected X@4 X@6 X@6 X@6 0@6 1@3 0@4 1@3 (beat 1 of the aborted step)

The sequencer flushed the skid buffer at the edge at which the ABORT arrived, and the skid buffer took the beat at that edge, because ``stim_ready`` had been high through the cycle. The beat was never popped. The fix closes the skid buffer on the ABORT (its count goes to 0, so ``stim_ready`` is low from the next edge) without clearing its entries, and the step stays in the stimulus phase until the skid buffer is empty or every owed beat is popped. The step now ends one or two cycles after the ABORT, and the flush is left to the rail fault. The close signal enters the skid buffer's ready decision where the flush did, so the ``stim_valid`` path is no longer than before.

A first version ended the step on an empty skid buffer alone and kept the move to the settle phase. Both engine proofs of ``tests/mutant_equivalence`` failed on it (``response_credit`` by induction, ``response_snapshot`` in bmc), where ``stim_head_valid``, a free input of the proofs, stayed high after the last pop: the step moved to the settle phase with the abort pending, the marker went out, and the pending abort later ended the step with a pass end in flight. The landed version also ends the drain when every owed beat is popped, acts only in the stimulus phase, and keeps the step out of the settle phase while the abort is pending. The first version passed the bench; the proofs, not the bench, found its fault.

.. list-table::
   :header-rows: 1

   * - Run, on the fixed RTL
     - Result
   * - ``signoff run signoff/sle_engine.toml --only lock,design,bench``
     - design 14 of 14, bench 16 of 16 (the sweep: beat 1 transferred up to offset 11 and refused from offset 12, every read-back as expected)
   * - ``tests/mutant_equivalence/run.sh``, all six proofs
     - PASS (``response_credit`` prove 14 s, bmc 82 s; ``response_snapshot`` prove 2 s)
   * - ``signoff run signoff/sle_engine.toml --only coverage,mutants``
     - lines 99.03%, branches 97.89%; 29 of 30 mutants caught (the survivor is the response credit mutant that ``tests/mutant_equivalence`` proves equivalent) and 20 of 20 control mutants

The sweep covers the last beat of a two-beat step at the nominal clocks. It does not reach an ABORT that meets an earlier beat while more beats are owed, nor a skid buffer that holds two beats when the ABORT arrives. No bench run fills the second entry of the skid buffer (its tail write, ``rtl/sle_stim_skid.sv`` line 102, is the one uncovered branch there), because the sequencer pops every cycle in the stimulus phase.

Rail faults, queued START, withdrawn stimulus and slow clocks
-------------------------------------------------------------

Four directed tasks cover statements of the interface specification that no earlier run exercised. Each runs at the end of an existing run, so the bench keeps its 12 runs, and you can run one alone with ``+test=`` and the task's name.

.. list-table::
   :header-rows: 1

   * - Task
     - Run
     - Checks
   * - ``rail_fault_status``
     - ``power``
     - A rail fault while idle after a converged step of 2 passes leaves ``STATUS`` at 0x21A (``CONVERGED``, ``ABORTED``, ``FAULT``, ``PASSES`` 2). Faults after 1, 6, 15 and 29 beats of a 32-beat response taken at full rate leave 0x11C after a limit stop and 0x21A after convergence. Every beat transferred before ``resp_valid`` falls must match the model, and the last must come no later than E4 after ``rail_ack`` falls (it came at E3 in every case).
   * - ``start_across_reset``
     - ``engine_reset_bus``
     - A START queued behind 4 or 28 pairs of a graph write and an ABORT, with ``erst_n`` falling 0 to 6 ``fclk`` cycles after the START's address phase. A ``PASS_LIMIT`` write just ahead of the START and a ``STATUS`` read just behind it show where the engine took the START. Taken after the reset, it must leave ``STATUS`` at 0x68 and then 0x08 (``ABORTED``). Taken before or in the reset, it must leave 0. Each of the three cases must occur.
   * - ``stimulus_withdrawn``
     - ``boundary``
     - In every cycle in which ``stim_ready`` is low, the source raises ``stim_valid`` with a beat that is not in the step, changes it, offers the next beat or drops ``stim_valid`` again. Four steps of 32, 9, 1 and 20 beats go to random import beats, and records that copy every import slot to an export slot return all 32 import beats in the response, which must match the model and the transferred beats.
   * - ``slow_clock_resets``
     - ``resets``
     - Each reset held for its minimum in cycles of its own clock (20 ``eclk``, 10 ``fclk``) in mid-step, alone and together, with ``eclk`` at 2.0 ns and ``fclk`` at 4.0 ns, and with 1.0 ns and 3.0 ns. With ``eclk`` at 3.0 ns and ``fclk`` at 2.0 ns only ``erst_n`` is pulsed, because ``fclk`` is then too fast for a fabric reset. A step checked against the model follows each setting.

At the nominal clocks a burst of graph writes never fills the command queue, so a START behind graph writes alone reaches the engine inside a minimum engine reset. A control write waits until the graph pipeline is empty, so a pair of a graph write and an ABORT takes about 7 ``eclk`` cycles to drain and 3 ``fclk`` cycles to write. From about 20 pairs on, the queue stays full and holds the START in its data phase. With 28 pairs, a START whose address phase came 0 to 2 ``fclk`` cycles before the fall of ``erst_n`` reached the engine after the reset, and with 4 or 6 cycles it reached it inside. The case is therefore reachable at the nominal clocks, but only with the queue kept full.

The sequencer pops the skid buffer in every cycle of the stimulus phase, so ``stim_ready`` is never low in mid-stimulus and the skid buffer never fills. The withdrawn beats of ``stimulus_withdrawn`` therefore come before each START and after the last beat of each step. No run reaches a full skid buffer.

Each new check was run once on a bad input. The two kept bad cases are RTL patches. You apply one with ``git apply`` to a scratch copy of the working tree and run the bench there with ``signoff run signoff/sle_engine.toml --only design,bench``, which must then fail in the run named below and pass the other 11. The other three bad inputs were temporary RTL edits and are not kept.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failing task
     - First failure
     - Other runs
   * - ``tests/cases/bench_rail_fault_clears_passes.patch`` (a rail fault clears ``PASSES``)
     - ``rail_fault_status`` in ``power``, 5 failures
     - ``rail fault while idle: STATUS 0000001a (...), expected 0000021a``
     - pass, as do the earlier tasks of ``power``
   * - ``tests/cases/bench_stim_held_offer.patch`` (the skid buffer keeps the first beat offered while ``stim_ready`` is low)
     - ``stimulus_withdrawn`` in ``boundary``, 12 failures (the bench stops at 12)
     - ``withdrawn stimulus, round 0: response beat 9 (tile 2 beat 1)``
     - pass, as do the earlier tasks of ``boundary``
   * - a START that meets the parking state is ignored
     - ``start_across_reset`` in ``engine_reset_bus``, 3 failures
     - ``START behind 28 write pairs, erst_n 0 fclk cycles after its address phase: STATUS read behind it 00000060, PASS_LIMIT written just ahead of it took effect``
     - ``power`` and ``resets`` fail on START behind PARK, the rest pass
   * - ``PASS_LIMIT`` without reset
     - ``slow_clock_resets`` in ``resets``, 5 failures when run alone
     - ``read 400c returned 000000ff, expected 00000040``
     - ``basic``, ``engine_reset_bus`` and the earlier tasks of ``resets`` fail as well
   * - the engine reset reaches the logic only after 22 cycles low
     - ``slow_clock_resets`` in ``resets``, at its first 40 ns reset
     - ``rail_req 1, not low 4 eclk edges after erst_n fell``
     - ``engine_reset_bus``, ``engine_reset_ports`` and the earlier tasks of ``resets`` fail as well

Both columns below are on the RTL of commit 1bad434, without and with the new tasks. The simulated times run to each run's last progress line. The four runs that gained a task take about 15 us more, 8% of the bench.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``signoff run signoff/sle_engine.toml --only lock,design,bench``
     - bench 16 of 16, 60 s with the build
     - bench 16 of 16, 57 s with the build
   * - simulated time of ``power``, ``resets``, ``boundary`` and ``engine_reset_bus``
     - 19.2, 22.9, 18.1 and 13.6 us
     - 22.2, 30.0, 20.8 and 15.9 us
   * - simulated time of all 12 runs
     - 192.1 us
     - 207.1 us
   * - ``signoff run signoff/sle_engine.toml --only coverage,mutants``
     - lines 99.03%, branches 97.89%, 29 of 30 and 20 of 20 mutants (the record above, not run again)
     - lines 99.03%, branches 98.24%, 29 of 30 and 20 of 20 mutants

Read return during its handshake's return to zero
--------------------------------------------------

The read return (``rtl/sle_read_return.sv``) holds a response that arrives while its four-phase handshake for the read before is still busy (``request`` high, or the synchronized acknowledge not yet low), and raises the request once the handshake is idle. No bench run reached that case. With the mutation ``loaded <= (rsp_valid & loaded) & ~raise`` at line 37, where the original has ``rsp_valid | loaded``, the hold never fills and such a response is lost, and the RTL passed all twelve runs (``signoff run signoff/sle_engine.toml --only design,bench`` on a scratch clone with that line changed).

A scratch copy of the RTL with a print in the read return (not landed) counted, for 12 pipelined register reads at each clock pair, the responses that arrived while the handshake was busy. At the nominal clocks the next read's data come back one ``eclk`` cycle after the handshake is idle, because the next read is pushed two ``fclk`` cycles after the read before is taken and both loops scale with ``fclk``:

.. list-table::
   :header-rows: 1

   * - ``eclk``
     - ``fclk`` 2.0, 2.3, 2.7, 3.0, 3.5, 4.0, 5.0 and 7.0 ns: responses of 12 that arrived while the handshake was busy
   * - 1.0 ns
     - 0, 2, 2, 0, 0, 0, 10, 10
   * - 1.3 ns
     - 0, 0, 2, 3, 2, 0, 0, 10
   * - 2.0 ns
     - 0, 0, 2, 0, 0, 0, 9, 0
   * - 3.0 ns
     - not run at 2.0, 2.3 and 2.7 ns; 0, 0, 0, 0, 4

The interface specification lets both clocks run slower than nominal. Run ``ahb`` now ends its transfer checks with 28 pipelined reads (24 graph records written by the burst before, ``PASS_LIMIT``, ``STIM_BEATS``, ``STATUS`` and ``PASS_WORDS``) with ``eclk`` at 1.0 ns and ``fclk`` at 2.7 ns, and again at 5.0 ns; each must return its value, and a read held for more than 3,000 wait states fails the run. On the scratch clone with the mutation the run fails::

   BENCH FAIL [ 18810.102 ns] transfer to 4010 held for more than 3000 wait states

and on the landed RTL all twelve runs pass (bench 16 of 16 items).

