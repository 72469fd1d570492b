Engine interface and behaviour
==============================

The engine evaluates a compiled transistor netlist by switch-level relaxation. The host loads up to 4,096 switch records into the graph store over AHB-Lite, sets the step registers and starts a step. Stimulus beats then arrive on the stimulus port, the eight tiles run passes over the graph until the node states stop changing or a pass limit is reached, and the response beats leave on the response port. This document gives what you can see at the engine's ports and registers, with the cycle timing inside the engine where an outcome depends on it. It is written so that a testbench and a reference model can be built from it alone.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``eclk``
     - in
     - itself
     - Engine clock, 1.0 GHz
   * - ``fclk``
     - in
     - itself
     - Fabric clock, 500 MHz, asynchronous to ``eclk``
   * - ``erst_n``
     - in
     - asynchronous
     - Engine reset, active low
   * - ``frst_n``
     - in
     - asynchronous
     - Fabric reset, active low
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hready``, ``ahb_hwdata[31:0]``
     - in
     - ``fclk``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - ``fclk``
     - AHB-Lite slave outputs
   * - ``rail_req``
     - out
     - asynchronous
     - Request for the ``VDD_EV`` rail
   * - ``rail_ack``
     - in
     - asynchronous
     - ``VDD_EV`` is in regulation
   * - ``stim_data[39:0]``, ``stim_valid``
     - in
     - ``eclk``
     - Stimulus beat
   * - ``stim_ready``
     - out
     - ``eclk``
     - Stimulus beat accepted
   * - ``resp_data[39:0]``, ``resp_valid``
     - out
     - ``eclk``
     - Response beat
   * - ``resp_ready``
     - in
     - ``eclk``
     - Response beat accepted
   * - ``trace_in[287:0]``
     - in
     - ``fclk``
     - Neighbour's trace bus
   * - ``trace_out[287:0]``
     - out
     - ``fclk``
     - ``trace_in`` two ``fclk`` cycles later
   * - ``scan_en``, ``test_mode``
     - in
     - shift
     - Scan shift enable and test mode
   * - ``scan_in[21:0]``
     - in
     - shift
     - Scan chain inputs
   * - ``scan_out[21:0]``
     - out
     - shift
     - Scan chain outputs

A beat on the stimulus or response port is transferred in every ``eclk`` cycle in which valid and ready are both high. ``stim_valid`` may fall, and ``stim_data`` change, in a cycle without a transfer. ``stim_ready`` and ``resp_valid`` come straight from flip-flops, and ``resp_data`` is stable while ``resp_valid`` is high and ``resp_ready`` is low. In a step that no reset or rail fault cuts short, ``resp_valid`` stays high from the first response beat until the last has been transferred, whatever ``resp_ready`` does, so with ``resp_ready`` held high the beats are transferred on consecutive ``eclk`` edges.

Data formats
------------

A switch record is 32 bits and a graph word holds two records, record 0 in bits 31 to 0.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - gate
     - 7:0
     - Node that controls the switch
   * - source
     - 15:8
     - Node whose state the switch passes on
   * - drain
     - 23:16
     - Node that the record writes
   * - strength
     - 26:24
     - Strength of the switch, 0 to 7
   * - type
     - 28:27
     - 0 none, 1 nMOS, 2 pMOS, 3 always on
   * - reserved
     - 31:29
     - Ignored

A node state is 5 bits: the value in bits 1:0 (0, 1, or 2 for X; the code 3 is read as X and never written) and the strength in bits 4:2 (0 is charge only, 7 is an input or supply). A beat is 40 bits and carries eight node states, node i of the beat in bits 5i+4 to 5i.

Each tile holds ``NODES`` = 160 node entries. Slots 0 to 31 are import slots, written only by stimulus and by the exchange. Slots 32 to 159 are home slots, written by records. Slots 32 to 63 are also the export slots. Import beat k of a tile covers slots 8k to 8k+7, and export beat k covers slots 32+8k to 39+8k.

Address map
-----------

Every access must be a 32-bit transfer (``ahb_hsize`` = 2) to an address with bits 1:0 at zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Legal values
     - Reset
   * - 0x0000 to 0x3FFF
     - graph store
     - read, write
     - any
     - unknown
   * - 0x4000
     - ``CTRL``
     - write, reads 0
     - 1, 2, 4 or 8
     - 0
   * - 0x4004
     - ``STATUS``
     - read
     - none
     - see below
   * - 0x4008
     - ``PASS_WORDS``
     - read, write
     - 10 to 128
     - 128
   * - 0x400C
     - ``PASS_LIMIT``
     - read, write
     - 1 to 255
     - 64
   * - 0x4010
     - ``STIM_BEATS``
     - read, write
     - 0 to 32
     - 0
   * - 0x4014
     - ``RESP_BEATS``
     - read, write
     - 0 to 32
     - 0
   * - 0x4018
     - ``EXCHANGE_PHASES``
     - read, write
     - 0 to 4
     - 0
   * - 0x4020 + 4k, k = 0 to 3
     - ``EXPORT_SELECT[k]``
     - read, write
     - bits 31:16 zero
     - 0
   * - 0x4030 + 4k, k = 0 to 3
     - ``IMPORT_SOURCE[k]``
     - read, write
     - every 4-bit field 0 to 8
     - 0x88888888
   * - 0x4100 + 4j, j = 0 to 31
     - ``STIM_TARGET[j]``
     - read, write
     - 0 to 31
     - 0
   * - 0x4180 + 4j, j = 0 to 31
     - ``RESP_SOURCE[j]``
     - read, write
     - 0 to 31
     - 0

Any other address is unmapped. All registers but ``CTRL`` and ``STATUS`` are step registers. Registers are cleared to their reset values by the engine reset.

The graph store address of record r (0 or 1) in word w (0 to 127) of SRAM s (0 for A, 1 for B) of tile t (0 to 7) is t × 2048 + s × 1024 + w × 8 + r × 4. Lanes 0 and 1 of tile t take records 0 and 1 of SRAM A, and lanes 2 and 3 take records 0 and 1 of SRAM B.

``CTRL`` takes one command a write: 1 starts a step (START), 2 aborts it (ABORT), 4 parks the tiles (PARK) and 8 unparks them (UNPARK).

.. list-table:: ``STATUS``
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - ``RUNNING``
     - A step is in progress
   * - 1
     - ``CONVERGED``
     - The last step stopped after an unchanged pass (set at the stop decision, before the response)
   * - 2
     - ``LIMIT``
     - The last step stopped at ``PASS_LIMIT`` with every pass changed (set at the stop decision, before the response)
   * - 3
     - ``ABORTED``
     - The last step ended with no response (ABORT, rail fault, or START while the tiles were not on), or a rail fault came after it or during its response
   * - 4
     - ``FAULT``
     - ``rail_ack`` fell while the tiles were on; cleared when an UNPARK is taken
   * - 6:5
     - ``POWER``
     - 0 parked, 1 unparking, 2 on, 3 parking
   * - 15:8
     - ``PASSES``
     - Completed passes of the current or last step
   * - 31:16
     - none
     - Read as 0

After the engine reset ``STATUS`` reads 0x60 while the sequencer waits for ``rail_ack`` to be low, then 0.

In ``EXPORT_SELECT[k]``, bits 2t+1:2t give the export beat that tile t sends in exchange phase k. In ``IMPORT_SOURCE[k]``, bits 4d+3:4d give the tile whose phase-k export is written into import beat k of tile d, or 8 for none. In ``STIM_TARGET[j]`` and ``RESP_SOURCE[j]``, bits 4:2 give a tile and bits 1:0 a beat.

AHB-Lite transfers
------------------

The slave takes a transfer in every ``fclk`` cycle in which ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a zero-wait OKAY. Every decision between OKAY and ERROR is made in the transfer's own data phase, and an ERROR is the usual two-cycle response. A transfer that gets ERROR has no effect.

A transfer gets ERROR when any of these holds:

* it is not a 32-bit transfer to an address with bits 1:0 at zero;
* its address is unmapped, or it writes ``STATUS``;
* it accesses the graph store or a step register while the slave is busy;
* it writes a value outside the register's legal range;
* it writes START while busy or while the tiles are not on;
* it writes PARK while the tiles are not on, or UNPARK while they are not parked.

Neither reset adds an ERROR rule. The fabric reset makes the slave wait, and the engine reset leaves the slave and the host path running (see Resets).

The slave keeps its own busy flag. The flag is set in the cycle in which a START write gets OKAY, and by the fabric reset, and it is cleared only when a ``STATUS`` read returns ``RUNNING`` = 0. You therefore read ``STATUS`` after a fabric reset, and poll it after a step, before you touch the graph store or a step register. "On" and "parked" above are the slave's view of ``POWER``, which follows the engine by a few ``fclk`` cycles. A ``STATUS`` read that returns ``POWER`` = 2 guarantees that a START written after it is taken, unless the rail fails or the engine is reset in between. The same holds for a PARK written after a read that returns ``POWER`` = 2, and for an UNPARK written after one that returns ``POWER`` = 0.

Writes are posted. The checks of a register write depend on ``ahb_hwdata``, which arrives late in the data phase, so they are registered in the first cycle of the data phase. A register write gets OKAY after one wait state. ERROR follows one wait state where the address phase decides it (the first three rules above), and two where the written value decides it (the others). A transfer held at the end of a fabric reset waits one cycle more (see Fabric reset). The master must hold ``ahb_hwdata`` through wait states, as AHB-Lite requires. A graph write is decided from its address phase and has no wait state. The engine carries out one graph write every two ``eclk`` cycles, as fast as the slave takes them at 500 MHz, so a burst of graph writes at the nominal clocks never fills the queue. A write that passes the checks gets OKAY as soon as it is placed in the command queue (8 entries in ``fclk`` and one output register in ``eclk``), and a full queue holds the bus with further wait states. Reads wait in their data phase until the engine returns the data. Commands are carried out in the order in which they got OKAY, so a read returns every earlier write, and a register write lands before a later START.

A graph write changes one record of a 64-bit word and keeps the other, also when two writes to one word follow back to back. A graph read returns the record as last written.

A START that the engine finds with the tiles not on (after a rail fault between the check and the command, or behind a PARK in the queue) ends the step at once with ``ABORTED`` = 1. A PARK or UNPARK that the engine finds in the wrong state has no effect. An ABORT that the engine takes before the stop decision of the last pass wins over convergence and the pass limit (``CONVERGED`` and ``LIMIT`` stay 0, and no response is sent). An ABORT taken during the stimulus phase closes the stimulus port, so ``stim_ready`` is low from the next ``eclk`` edge. Every beat transferred up to and including the ABORT's cycle is written into its import slots, and the step ends one or two ``eclk`` cycles after the ABORT. An ABORT taken after the stop decision, or with no step running, has no effect.

A step
------

A START clears ``CONVERGED``, ``LIMIT``, ``ABORTED`` and ``PASSES`` and sets ``RUNNING``. The step then runs these phases.

1. Stimulus. The engine takes exactly ``STIM_BEATS`` beats from the stimulus port. Beat j is written into import beat ``STIM_TARGET[j]`` (bits 1:0) of tile ``STIM_TARGET[j]`` (bits 4:2), each state as it arrives, input strength included. ``stim_ready`` is low outside this phase.
2. Passes. Pass 1 starts after every stimulus beat has been written. In each pass every SRAM reads words 0 to ``PASS_WORDS`` - 1 in order, so each tile takes four records a cycle, and passes follow each other with no idle cycle. Exchange phases 0 to ``EXCHANGE_PHASES`` - 1 run during every pass.
3. Stop. The passes stop after the first pass that changed no node in any tile (``CONVERGED`` = 1), after pass ``PASS_LIMIT`` (``LIMIT`` = 1 unless that pass was unchanged), or after an ABORT.
4. Response. After a convergence or limit stop, the engine sends exactly ``RESP_BEATS`` beats in order. Beat j is export beat ``RESP_SOURCE[j]`` (bits 1:0) of tile ``RESP_SOURCE[j]`` (bits 4:2), taken from the state in which the last counted pass ended.
5. End. ``RUNNING`` falls when the last response beat has been accepted, or when an abort ends the step with no response.

``PASSES`` counts passes as they complete, and a pass that the stop cuts short is not counted.

Evaluation
----------

Resolution of one record
~~~~~~~~~~~~~~~~~~~~~~~~

A record is a no-op if its type is none, if its drain is below 32, or if its gate, source or drain is ``NODES`` or above. Otherwise the record reads the states of its gate (value g), source (value v, strength s) and drain.

* The switch conducts if the type is always on, or nMOS with g = 1, or pMOS with g = 0. It is open if nMOS with g = 0 or pMOS with g = 1. Otherwise (g is X) it is unknown.
* A conducting switch drives (v, q) and an unknown one drives (X, q), where q is the least of the record's strength, s and 6. An open switch drives nothing.

Two states merge as two drivers do. The result has the greater strength. Where both strengths are equal, the value is the common value if the two agree, and X if not.

A record that drives writes its drain with the merge of the drain's state and every drive to that drain from the same cycle's four records. The two records of one SRAM word never name the same drain, and the graph compiler must keep to this. Records from SRAM A and SRAM B of one cycle can name the same drain. A record that drives nothing writes nothing.

Order within a tile
~~~~~~~~~~~~~~~~~~~

The four records that a tile takes in one cycle form a group. Groups are resolved in order. Every record of a group reads the node states as they stand after all earlier groups of the step, and the records of one group do not see each other's writes. This holds although the tile pipeline takes three cycles from read to write, because the pipeline forwards every write that has not yet reached the node file.

Because groups are resolved in order, a record that reads a node between two of that node's drivers in one pass sees a partly resolved state, and the result then depends on record order (a weak pull-down in group 10, a stronger pull-up in group 50 and a reader in group 30 converge with the reader's output taken from the weak value). The graph compiler must therefore place every record that reads a node as gate or source either before the node's first driver in the pass or after its last one. The engine does not check this rule.

At the start of each pass every home slot whose strength is below 7 drops to strength 0 and keeps its value (decay), so a drive that is withdrawn disappears in the next pass. The decay lies between the last group of one pass and the first group of the next. Import slots never decay, because the exchange or the stimulus rewrites them in full.

Imports are the exception to the group order. An import written in exchange phase k of a pass is seen by records of group k + 7 and later of that pass, and by none before. Groups 0 to k + 6 see the import of the previous pass, which is part of that pass's end state. Stimulus is written before pass 1 and seen by every group.

Changed flags
~~~~~~~~~~~~~

The end state of a pass is the state of every slot after its last group and every import of its exchange phases. A pass is changed in a tile if any slot of the tile ends the pass in another state than it ended the previous pass. For pass 1, the previous state is the state after the stimulus. The step converges after the first pass that is unchanged in all eight tiles.

Exchange
~~~~~~~~

In exchange phase k of a pass, tile t sends export beat ``EXPORT_SELECT[k]`` (bits 2t+1:2t), taken from the end state of the previous pass (for pass 1, the state after the stimulus). Tile d writes import beat k from tile ``IMPORT_SOURCE[k]`` (bits 4d+3:4d), or nothing if that field is 8. A tile can send to several tiles, itself included. The last import of a pass is written 8 cycles after the previous pass end, so with ``PASS_WORDS`` at least 10 it lands before the first group of the next pass reads the node file, and every import of a pass belongs to that pass's end state. At 8 or 9 words, the first groups of a pass would miss the last imports of the pass before, and a step could stop at a state that is not a fixed point.

Stop and fixed point
~~~~~~~~~~~~~~~~~~~~

The stop decision for pass p is known four cycles after its last group writes, and by then pass p+1 has started. Those passes are cut short, and every node returns to the end state of pass p. The result is the same as if they had run to the end, for this reason. A pass is a function of its start state, its records and its imports. Its start state is the decayed end state of the pass before, and its imports are exports of that same end state, landing at the same group in every pass. If pass p is unchanged in every tile, pass p+1 therefore starts from the same state and takes the same imports as pass p did, so it repeats pass p exactly and ends in the same state.

Windows
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Window
     - Requirement
     - Design
   * - Record write to a later record's read, any lane
     - at most 4 cycles
     - 1 cycle: every record of the next group sees it
   * - Boundary value, source slot to destination slot
     - at most 5 cycles
     - 5 cycles from the edge at which the source tile takes the beat select to the destination entry; phase k waits k cycles for its turn on the tile's one export port, so phase k lands k + 5 cycles after the pass end
   * - Changed flag to every tile's stop
     - at most 4 cycles
     - 4 cycles from the end of the pass to the tile stop register

Throughput
~~~~~~~~~~

While passes run, every tile resolves four record slots in every ``eclk`` cycle, no-ops included, so the engine resolves 32 a cycle and a pass of 128 words takes 128 cycles.

Power control
-------------

``VDD_EV`` feeds the tiles. Its four-phase handshake with the board regulator is:

1. UNPARK (taken only when parked) raises ``rail_req``. ``POWER`` becomes 1.
2. When ``rail_ack`` has been seen high, the tile reset is held for 16 cycles, then isolation is turned off and ``POWER`` becomes 2.
3. PARK (taken only when on) waits until no step is running. Isolation is then turned on, the tile reset is asserted, ``rail_req`` falls and ``POWER`` becomes 3.
4. When ``rail_ack`` has been seen low, ``POWER`` becomes 0.

``rail_req`` rises only while ``rail_ack`` is seen low and falls only while it is seen high, except after the engine reset and after a rail fault. ``rail_ack`` is synchronized into ``eclk`` by two flip-flops. After the engine reset, ``rail_req`` is low, ``POWER`` is 3, and ``POWER`` becomes 0 once ``rail_ack`` has been seen low.

If ``rail_ack`` falls while ``POWER`` is 2, or during the tile reset of step 2, the engine at once turns isolation on and asserts the tile reset, drops ``rail_req``, cancels any step with its remaining response beats (``resp_valid`` falls, even with ``resp_ready`` low), clears every register fed by a tile and moves to ``POWER`` = 3. It sets ``FAULT`` and ``ABORTED``, also with no step running, and leaves ``CONVERGED``, ``LIMIT`` and ``PASSES`` as they were. Beats transferred before ``resp_valid`` falls carry the end state, and the rest of the response is lost. The board must drop ``rail_ack`` at least 10 ns before ``VDD_EV`` leaves regulation.

Isolation clamps every tile output low. Its enable is the sequencer's isolation register ORed with the raw ``erst_n`` pin, so it holds from power-up with no clock running. ``test_mode`` turns it off and holds ``rail_req`` high, so test needs ``VDD_EV`` on. The tile reset clears every node entry to value 0 at strength 0.

Resets
------

The engine has two reset pins, one for each side of the engine. The fabric reset ``frst_n`` belongs to the host: it clears the AHB-Lite slave and the whole host path to the graph store, which is the slave, the command queue, the read return and the read-modify-write stages beside the SRAMs, on both clocks. The engine reset ``erst_n`` clears the sequencer, the step and control registers, the crossbar, the pass reads of the graph store and the stimulus and response ports, and through the park state the tiles. Neither reset clears the graph store contents or the trace bus. Both pins are asynchronous and active low. Each is synchronized by two flip-flops into every clock that it resets (``frst_n`` into ``fclk`` and ``eclk``, ``erst_n`` into ``eclk`` only), and every flip-flop behind it has a synchronous reset, so the clocks that a reset reaches must run while it is low. No reset pin reaches a functional output port. The raw ``erst_n`` reaches ``scan_out[15:0]`` only, through the isolation clamps.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clocks that must run
   * - ``erst_n``
     - 20 ``eclk`` cycles (20 ns at 1.0 GHz)
     - ``eclk``
   * - ``frst_n``
     - 10 ``fclk`` cycles (20 ns at 500 MHz)
     - ``eclk`` and ``fclk``

Both clocks may run slower than nominal, and the minimum low times are counted in cycles of the clock named. While ``frst_n`` is low, the ``fclk`` period must be at least twice the ``eclk`` period, because the command queue clears its entries on the third ``fclk`` edge after the pin falls, and that must come after its last ``eclk`` load, on the third ``eclk`` edge.

The minimum low times are set as follows. The fabric reset reaches the ``fclk`` side at the latest 4 ``fclk`` edges after the pin falls, and the ``eclk`` side at the latest 4 ``eclk`` edges after it, which at that ratio is no later. It leaves both no earlier than 2 edges of their own clock after the pin rises. With 10 ``fclk`` cycles both sides of the command queue and of the read return are therefore in reset together for more than 6 ``fclk`` cycles, which hold at least six ``fclk`` edges and twelve ``eclk`` edges, while each of their synchronizers needs one. The engine reset reaches its logic at the latest 5 ``eclk`` edges after the pin falls, and 20 cycles leave at least 15 edges of reset, while its logic needs one. The engine reset has nothing to clear in ``fclk``.

In the timing below, En and Fn are the n-th rising ``eclk`` and ``fclk`` edges after the reset pin changes. Where a synchronizer's first stage goes metastable, every event given at En or Fn can come one edge later, and the two cases must both be accepted.

What each reset does at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - ``erst_n`` alone
     - ``frst_n`` alone
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - No change. Transfers go on as usual (see below for register accesses).
     - As given under Fabric reset.
   * - ``stim_ready``
     - Low from E3 until the next step's stimulus phase
     - No change
   * - ``resp_valid``, ``resp_data``
     - ``resp_valid`` low from E3, with ``resp_ready`` high or low; beats not yet accepted are lost
     - No change
   * - ``rail_req``
     - Low from E4 (high in test mode)
     - No change
   * - ``trace_out``
     - No change
     - No change
   * - ``scan_out[15:0]``
     - Low at once, from the raw pin (``test_mode`` low), and held low by the isolation register after the rise until the next unpark
     - No change
   * - ``scan_out[21:16]``
     - No function outside scan shift
     - No function outside scan shift
   * - ``stim_valid``, ``stim_data``, ``resp_ready``
     - Ignored after E3, because ``stim_ready`` and ``resp_valid`` are low
     - Taken as usual
   * - AHB-Lite inputs
     - Taken as usual
     - The master must present no transfer while the pin is low
   * - ``rail_ack``
     - Ignored while the reset is asserted. After it the engine waits until it has seen ``rail_ack`` low.
     - No change
   * - ``trace_in``
     - No change
     - No change
   * - Isolation of the tile outputs (inside the engine)
     - On at once, from the raw pin
     - No change

Fabric reset
~~~~~~~~~~~~

``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` are driven by ``fclk`` flip-flops through logic, with no path from an input port, so they change only after a rising ``fclk`` edge. The AHB-Lite master must share ``frst_n``. It must present no transfer (``ahb_htrans`` IDLE or ``ahb_hsel`` low) while ``frst_n`` is low, and its first address phase after the reset is sampled at F1 at the earliest. In a system with this slave alone, ``ahb_hready`` can be ``ahb_hreadyout`` itself.

When ``frst_n`` falls, the slave goes on with the transfer in progress until F3. That transfer can end with OKAY, with ERROR, or not at all, and the master, which is itself in reset, must ignore it. A write that got OKAY after ``frst_n`` fell, or that has not reached its SRAM when the ``eclk`` side is cleared at E3, is discarded. A write that is being written into its SRAM at E3 lands whole, with the other record of its word kept. From F3 until the slave leaves reset, ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY and ``ahb_hrdata`` is 0. The slave sets its busy flag at F3.

After ``frst_n`` rises, the slave leaves reset at F2: it decides a transfer in the data phase that follows F2, and its first OKAY can come at F3. The address-phase register has no reset. A transfer whose address phase is sampled at F1, while the slave is still in reset, is held with a wait state at F2 and then decided as usual. No transfer is answered from reset values, and none is dropped. A graph access sampled at F1 is therefore answered at F3, with ERROR because the busy flag set by the reset is still set, a register write gets OKAY at F4, and a register read is answered when its data returns. The ``eclk`` side of the host path leaves reset at E2 after the rise, before the slave can place a command in the queue.

A fabric reset alone leaves a running step to finish. A START that got OKAY before the reset and is still in the queue is discarded with the rest of it.

Engine reset
~~~~~~~~~~~~

The stimulus and response ports are forced idle by the synchronized engine reset one edge before the logic behind them enters it, and are released one edge after that logic leaves it, so they change only on an ``eclk`` edge. When ``erst_n`` falls, ``stim_ready`` and ``resp_valid`` go low at E3. The last beat can be transferred at E3, and the engine drops it when its logic enters reset at E4. The isolation clamps close on the raw pin, so a beat read from a tile after ``erst_n`` falls carries 0 in place of the tile's values, and a beat transferred between the fall and E3 can be such a beat. You must therefore discard a response that an engine reset cuts short, beats already taken included. At E4 the sequencer, the registers and ``rail_req`` take their reset values, isolation is already on from the pin, and the tile reset is asserted. When ``erst_n`` rises, the engine's registers keep their reset values up to E3, and E4 is the first edge at which they can change. ``stim_ready`` and ``resp_valid`` stay low after it, because no step is running.

The host path stays up during an engine reset. The slave answers every transfer as usual and never holds the bus longer than it takes the queue to drain, every graph write that gets OKAY lands in the SRAMs (which stay on ``VDD``), and a graph read returns the record. An engine reset causes no ERROR of its own, and a read that is waiting when it comes is answered.

A register access that the engine carries out while it is in reset gets OKAY like any other. A write has no effect, and a read returns the register's reset value (``STATUS`` reads 0x60). Seen from the bus:

.. list-table::
   :header-rows: 1

   * - Register access
     - Outcome
   * - Write that gets OKAY after ``erst_n`` has risen
     - Takes effect
   * - Write that gets OKAY before ``erst_n`` has risen
     - Either no effect (the register keeps its reset value) or, if the command was still queued when the engine left reset, takes effect. Write the step registers again after an engine reset.
   * - Read whose address phase is sampled after ``erst_n`` has fallen and whose data phase ends before ``erst_n`` rises
     - Reset value
   * - Read whose address phase is sampled after ``erst_n`` has risen
     - Current value
   * - Any other read
     - Either the value before the reset or the reset value

The slave's view of ``POWER`` follows the engine, so from a few ``fclk`` cycles after E4 the usual checks give ERROR to START and PARK (the tiles are not on) and to UNPARK (they are not parked until ``POWER`` reads 0). ABORT gets OKAY and has no effect. A START that got OKAY before the slave saw the reset and reaches the engine in reset has no effect. One that reaches it after the reset sets ``ABORTED``, because the tiles are not on.

A step that an engine reset cancels ends without a response and leaves no flag behind. ``STATUS`` reads 0x60 (``RUNNING``, ``CONVERGED``, ``LIMIT``, ``ABORTED``, ``FAULT`` and ``PASSES`` all 0, ``POWER`` 3) during the reset and until ``rail_ack`` has been seen low after it, and 0 from then on, except where a START or UNPARK still queued from before the reset takes effect after it. Response beats not accepted by E3 are lost, and so are the stimulus beats taken and the tile states. The slave's busy flag stays set until a ``STATUS`` read returns ``RUNNING`` = 0, which the first ``STATUS`` read does whose address phase is sampled after ``erst_n`` has fallen. You then unpark the tiles, write the step registers again and start a new step.

Both resets together
~~~~~~~~~~~~~~~~~~~~

When both resets are low, each does what is given above, and the shared registers beside the SRAMs are cleared as well. At power-up, hold both resets low for their minimum with both clocks running. The outputs are unknown until the synchronizers have settled: ``stim_ready`` and ``resp_valid`` until E3, ``rail_req`` until E4, and ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata`` until F3, each counted from the first edge of its clock.

Trace bus
---------

``trace_out`` is ``trace_in`` delayed by two ``fclk`` cycles while ``scan_en`` is low. The two stages have no reset, are on the ``fclk`` scan chains, and keep running whatever the state of the resets and the tiles.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
   * - functional
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - evaluator off
     - as functional, isolation on
   * - scan shift
     - ``test_mode`` = 1, ``scan_en`` = 1, clocks at 100 MHz

Every flip-flop is on a scan chain. Chains 2t and 2t+1 run through tile t, chains 16 to 19 through the engine's ``eclk`` flip-flops and chains 20 and 21 through its ``fclk`` flip-flops. While ``scan_en`` is high the SRAM chip enables are held off, and in test mode ``rail_req`` is high and isolation is off.

Tile interface
--------------

The tile is hardened once and placed eight times. Every tile pin is registered inside the tile. The engine drives every tile input from a register beside the tile, and takes ``seq_changed`` and ``xb_export`` through the clamps straight into the reduction and crossbar registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``eclk``
     - in
     - Engine clock
   * - ``rst_n``
     - in
     - Tile reset, synchronous, active low
   * - ``rec_data[127:0]``
     - in
     - Records of lanes 0 to 3, lane i in bits 32i+31:32i
   * - ``rec_valid``
     - in
     - The records are a group
   * - ``seq_pass_start``
     - in
     - With the first group of a pass
   * - ``seq_pass_end``
     - in
     - With the last group of a pass, or alone for the snapshot after the stimulus
   * - ``seq_stop``
     - in
     - Level: evaluation stopped
   * - ``seq_export_beat[1:0]``
     - in
     - Export beat to send
   * - ``seq_changed``
     - out
     - The last closed pass changed a slot
   * - ``xb_export[39:0]``
     - out
     - Export beat
   * - ``xb_import[39:0]``, ``xb_import_valid``, ``xb_import_beat[1:0]``
     - in
     - Import beat and its slot group
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, out
     - Two scan chains

Cycle n below means the ``eclk`` cycle that ends with rising edge n, and a register loaded at edge n holds its value during cycle n+1.

* A group presented at the pins in cycle c is read from the node file in cycle c+1, resolved in cycle c+2, and written into the node file at edge c+3.
* The snapshot of a pass end is taken at edge S, the edge at which the group (or lone marker) with ``seq_pass_end`` is written. The snapshot holds the end state until the next pass end.
* ``seq_changed`` is valid from edge S+1 and compares the snapshot taken at S with the one before.
* ``seq_export_beat`` presented in cycle c selects the beat that ``xb_export`` shows from edge c+1. The beat comes from the snapshot.
* An import presented in cycle c is written at edge c+1.
* ``seq_stop`` presented in cycle c is registered at edge c. From edge c+1 on, while it stays high, the tile drops groups and markers, clears its pipeline, and loads every node entry from the snapshot at every edge.
* ``rst_n`` presented low in cycle c is registered at edge c, and clears the node entries, the snapshot, the flags and the pipeline at edge c+1 and at every edge while it stays low.

Engine timing
-------------

The engine issues word w of a pass to the SRAMs at edge e, and the tile writes its group at edge e+7. With S the snapshot edge of a pass end, the engine presents the phase-k beat select at the tile in cycle S+k, so the beat enters the crossbar register at edge S+k+2, the spine register beside the destination at S+k+3, and is written into the destination's node file at S+k+5. The first group of the next pass is written at S+1, so group g reads the node file in cycle S+g-1, and an import written at S+k+5 is seen by group k+7 and later. The changed flag of that pass end reaches the sequencer's reduction register at S+2, the broadcast register beside each tile at S+3, and the tile stop register at S+4.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two writes to the two records of one graph word, back to back
     - Both records are written
   * - A write, then a read of the same address
     - The read returns the written value
   * - A step register write, then START
     - The step uses the new value
   * - START, then a graph or step register access before ``STATUS`` returned ``RUNNING`` = 0
     - ERROR
   * - ABORT before the stop decision of a pass
     - The pass in progress ends, then the step ends with no response and ``ABORTED`` = 1
   * - ABORT during the response
     - No effect
   * - PARK while a step runs
     - The park begins when the step has ended
   * - PARK, then START before the park is seen
     - START gets OKAY and the step ends at once with ``ABORTED`` = 1
   * - Stimulus beats before START
     - Held by ``stim_ready`` low until the stimulus phase
   * - ``resp_ready`` low
     - Beats wait in the 8-entry response queue, and none is lost
   * - Rail fault during any phase of a step
     - As given under Power control
   * - Engine reset during a read
     - The read is answered: the record for the graph store, and for a register as given under Engine reset
   * - Engine reset during graph writes
     - Every write that gets OKAY lands, and the bus is held only while the queue is full
   * - Register write during an engine reset
     - OKAY, with the effect given under Engine reset
   * - A transfer sampled at F1 after ``frst_n`` rises
     - Held with a wait state until the slave leaves reset, then carried out
   * - A transfer in the first cycle after ``erst_n`` rises
     - Carried out as usual, and a register write then takes effect

RTL freeze
----------

The RTL under ``rtl/`` is frozen. A change to it needs a reason from a report, a review finding or a failing test, named in its commit message, and coverage at the top runs in CI on every change. The README lists the changes made since the freeze.
