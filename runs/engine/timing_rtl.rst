Engine RTL changes called for by routed timing
==============================================

The engine's global route on commit 2a356da (``spine_routing.rst``, no
overflow) left two groups of setup misses at SS in ``eclk``. Each change below
names the report line that called for it. None changes a port or a cycle of
behaviour: the testbench, coverage and mutants pass under ``signoff`` on each
new RTL (``--only lock,design,bench,coverage,mutants``).

Host read return
----------------

From the global-route report of commit 08ee0b0::

   Startpoint: u_host_port.merge_forward$_SDFF_PN0_
   Endpoint: u_host_port.rsp_rdata[3]$_SDFF_PN0_
     591.19 v u_host_port.merge_forward$_SDFF_PN0_/QN
     794.88 ^ u_pair3/rebuffer5768/Y (BUFx3_ASAP7_75t_L)
    1005.48 v u_pair3/_1384_/Y (OA211x2_ASAP7_75t_L)
    1483.45 v u_host_port.rsp_rdata[3]$_SDFF_PN0_/D
                                -57.14   slack (VIOLATED)

The forward and record selects of a host read were registered in the host
port's fourth stage and used in each SRAM pair to pick the returned record, so
the path crossed the spine twice: out to the pair (about 200 ps) and back
through the OR of eight pairs. Each pair now keeps its own copy of both
selects, loaded with the records one cycle ahead (from the host port's third
stage) on the record clock. A host read loads them in its second pair stage and
uses them in its third, so the copies equal the old fourth-stage registers in
every cycle in which a pair uses them. The host port's two fourth-stage
registers are gone.

After the change (commit 1cf1f16), no host read return path is among the
global route's worst paths; the worst eclk paths all start at ``resp_ready``.

Response port ready
-------------------

From the global-route report of commit 08ee0b0::

   Startpoint: resp_ready (input port clocked by eclk)
   Endpoint: u_resp_fifo.entry_q[0][111]$_DFFE_PP_
                                -26.49   slack (VIOLATED)

``resp_ready`` arrives 450 ps into the cycle (the specification's port budget)
and chose, through the pop, which slot a push lands in, ahead of the data
select of all 320 entry bits. Commit 1cf1f16 forms both next values of each
slot from the fill state and lets the pop pick last. At its global route the
entries then passed (+1.5 ps), and the misses moved::

   Startpoint: resp_ready (input port clocked by eclk)
   Endpoint: u_sequencer.outstanding_q[2]$_SDFFE_PP0P_
                                -30.36   slack (VIOLATED)
   Endpoint: u_resp_fifo.u_data_gate.u_icg
                                -27.89   slack (VIOLATED)
   Endpoint: u_sequencer.outstanding_q[3]$_SDFFE_PP0P_
                                -24.31   slack (VIOLATED)

These three were the only failing endpoints (TNS -82.6 ps). That run was
stopped before detailed routing. The next change:

- The response queue's data clock gate opens whenever slot 0 is filled, not
  on the pop, so ``resp_ready`` no longer reaches a clock gate's enable. With
  no pop and no push every entry reloads its own value; the cost is clock
  power while the port is stalled.
- The sequencer forms both next values of its response credit count from
  registers, and the taken beat picks one of them.

Summary figures
---------------

The common ``flow_slack`` procedure read only the first path group that
``find_timing_paths`` returned, which at the engine is the reset's group. The
engine stage summaries therefore showed a positive ``wns_SS_ps`` (+50.4 ps at
the global route of commit 1cf1f16) while the eclk group failed, and the route
stage's gate ahead of detailed routing read the same figure. The engine's
setup now defines the procedure over every group; the tile keeps the common
one, since its stages are not rerun here, and its figures come from the sign-off
run.

Global route after both changes
-------------------------------

Commit 86d1aad, from synthesis, 8 threads (``build/engine/reports/grt.summary``)::

   cts wns_SS_ps=0.8 hold_SS_ps=11.2 wns_FF_ps=228.3 hold_FF_ps=6.2 tns_ps=0.0 cells=35970
   grt wns_SS_ps=1.3 hold_SS_ps=12.9 wns_FF_ps=239.2 hold_FF_ps=10.0 tns_ps=0.0 cells=123535 overflow=0

The worst eclk path at SS is now ``u_sequencer.power_q[1]`` into the clock gate
of ``u_crossbar.g_dest[7]`` (+1.25 ps), and ``resp_ready`` into the credit
count has +7.7 ps. Global routing has no overflow and no setup or hold miss in
the flow's estimate, so detailed routing started on this database.
