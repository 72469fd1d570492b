Engine top by module
====================

``make engine-module-sizes`` in the clean checkout of commit f1057d2, on that
checkout's release build, with the target's files (``flow/engine/engine.mk``,
``flow/engine/module_keep.tcl``, ``scripts/module_sizes.py``) copied in from
the commit that adds them. The engine's synthesis stage reported itself up to
date, so the flat netlist counted is the release's. The target synthesizes the top's RTL
again with every module that the top instantiates kept whole
(``flow/engine/module_keep.tcl``) and counts both that synthesis and the
layout flow's flat netlist with ``scripts/module_sizes.py``. Cells are
standard cells, buffers and tie cells included; logic cells leave out buffers
and tie cells. The 16 SRAMs and the eight tiles are not counted. The engine
plan's size table is taken from this output.

::

   module           copies   cells   logic  flops  gates  row
   sle_sram_pair         8  10,048   9,040  1,776     24  SRAM pair, with its address, record, write-data and read-modify-write registers (``u_pair0`` to ``u_pair7``)
   sle_crossbar          1   4,546   4,082    845     18  Crossbar and spine registers (``u_crossbar``)
   sle_sequencer         1   3,459   3,197    669     77  Sequencer and step registers (``u_sequencer``)
   sle_ahb_bridge        1   1,712   1,606    573     19  AHB-Lite bridge, command queue and read return (``u_bridge``)
   sle_resp_fifo         1   2,042   1,712    329      1  Response queue (``u_resp_fifo``)
   sle_trace_stage       2   1,152   1,152    576      0  Trace stages (``u_trace_west``, ``u_trace_east``)
   sle_host_port         1     909     843    269      3  Host port to the graph store (``u_host_port``)
   sle_stim_skid         1     559     506     89      1  Stimulus skid buffer (``u_stim_skid``)
   sle_iso_clamp         8     344     344      0      0  Isolation clamps (``u_iso0`` to ``u_iso7``)
   sle_engine            1      10       3      0      0  Top-level glue (``sle_engine``)
   total                    24,781  22,485  5,126    143
   flat netlist             24,021  21,845  5,126    143
