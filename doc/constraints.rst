================================
harq_combiner timing constraints
================================

1 Design
========

``harq_combiner`` has two clocks, the core clock ``clk`` and the APB clock ``apb_pclk``,
which are asynchronous to each other, and two modes, ``func`` and ``shift``. Each mode has
its own SDC file, ``constraints/func.sdc`` and ``constraints/shift.sdc``. The layout reads
``constraints/flow.sdc``, which is the functional file with ``scan_en`` left free, so that
the shift paths get hold repair as well. Times in the SDC are in ps and loads in fF. The
clocks, resets and modes themselves are described in the specification, section 6, and
the port budgets in the interface specification, section 11.

2 Clocks and modes
==================

Both clocks are defined on their ports and are propagated in sign-off. The modes differ in
their periods and in the case analysis on the scan pins, as given in the following table.

.. list-table:: Table 1. Clocks and modes
   :header-rows: 1
   :widths: 12 14 14 14 12 34

   * - Mode
     - ``clk``
     - ``apb_pclk``
     - ``scan_mode``
     - ``scan_en``
     - Effect
   * - ``func``
     - 904 ps
     - 10,000 ps
     - 0
     - 0
     - Reset synchronizers drive the resets, each clock gate follows its enable.
   * - ``shift``
     - 10,000 ps
     - 10,000 ps
     - 1
     - 1
     - Raw reset pins drive the resets, every clock gate is open through its test enable.

The uncertainty is 30 ps for setup and 10 ps for hold on both clocks in both modes. Cell
and net delays are derated by 5% early and late. The SRAM (``fakeram_256x128``) has a
typical view only, so its arcs are derated by 10% either way and its setup and hold
checks grow by 10%. The maximum transition is 200 ps and the maximum fanout 32.

3 Ports
=======

Every input is driven by ``BUFx2_ASAP7_75t_R``. The input and output delays are counted
from the mean clock arrival at the registers, and their values are those of the interface
specification, section 11. In ``func`` the scan ports carry nominal budgets of their
chain's clock (``scan_in[7]`` and ``scan_out[7]`` on ``apb_pclk``, the others on ``clk``),
because the shift enable holds those paths off. The output loads are given in the
following table.

.. list-table:: Table 2. Output loads
   :header-rows: 1
   :widths: 52 24 24

   * - Outputs
     - ``func``
     - ``shift``
   * - ``llr_tready``, ``desc_ready``, ``soft_*``
     - 4 fF
     - 4 fF
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - 10 fF
     - 4 fF
   * - ``scan_out[*]``
     - 10 fF
     - 10 fF

The reset pins ``rst_n`` and ``apb_presetn`` have no input delay. They are asynchronous
and are bounded by the exceptions of section 5 alone.

4 Crossings and resets
======================

Every path between ``clk`` and ``apb_pclk`` starts at one of the registers of the
following table and ends at the registers on the same row. Synchronizer inputs end at the
first stage (``sync_meta``) of a two-flop synchronizer. Held data ends at registers that
load only on a synchronized request, and the source is held stable from before that
request rises until the acknowledge. The SDC finds each group by the pattern given, which
holds for the RTL names and for the netlist, where a register bit keeps its name with a
suffix (``committed_fe[3]$_DFF_P_``).

.. list-table:: Table 3. Crossing and reset registers
   :header-rows: 1
   :widths: 16 30 34 10 10

   * - Group
     - Launched by
     - Captured by
     - Kind
     - Ends
   * - APB to core synchronizers
     - ``cfg_req_flag``, ``config_valid``, ``snap_ack_flag`` (``apb_pclk``)
     - ``u_core_ctrl.u_*_sync.sync_meta*``
     - Sync
     - 3
   * - Core to APB synchronizers
     - ``ack_flag``, ``snap_req_flag``, ``core_ready_flag``, ``block_open_level``,
       ``readout_level``, ``pending_level`` (``clk``)
     - ``u_apb_regs.u_*_sync.sync_meta*``
     - Sync
     - 6
   * - Committed configuration
     - ``u_apb_regs.committed_*``
     - ``u_desc_unit.pending_bg*``, ``pending_zc*``, ``pending_ncb*``, ``pending_fs*``,
       ``pending_fe*``
     - Held
     - 58
   * - Event and counter snapshot
     - ``u_core_ctrl.snapshot_events*``, ``snapshot_blocks*``, ``snapshot_reps*``
     - ``u_apb_regs.event_flags*`` (8 of 10 bits), ``block_count*``,
       ``repetition_count*``, the enable of ``u_apb_regs.u_event_gate``
     - Held
     - 41
   * - Raw resets, ``func``
     - ``rst_n``, ``apb_presetn``
     - ``u_core_reset_sync.reset_sync_meta_n*``, ``u_apb_reset_sync.reset_sync_meta_n*``
     - Reset
     - 2
   * - Raw resets, ``shift``
     - ``rst_n``, ``apb_presetn``
     - Every reset flop and reset-enabled clock gate, through the scan bypass of each
       reset synchronizer, and both first stages
     - Reset
     - 711

Every crossing path is bounded by one core period (904 ps) with ``set_max_delay
-ignore_clock_latency``, and its hold check is cut with ``set_false_path -hold``. The
bound keeps held data settled before the synchronized request that qualifies it is seen.
A path between the clocks that leaves these registers is under no exception, so it is
timed between the two clocks rather than bounded, and the sign-off's crossing check lists
it as a crossing without a scheme. In
``shift`` the crossings keep the bound of ``func``, because the tester may skew its two
clocks.

5 Exceptions
============

The exceptions of both modes are given in the following table. Each row stands for a
``set_max_delay -ignore_clock_latency 904`` and a ``set_false_path -hold`` with the same
``-from`` and ``-to``, which cover the same endpoints, except the case analysis rows. An
endpoint is a pin at which a path that matches the exception's own ``-from`` and ``-to``
ends, counted once. The column s05 gives the count of the clock-wide exception of run
s05 that covered the same paths, and x01 the count of the exception as it stands (run
x01).

.. list-table:: Table 4. Exceptions and the endpoints they cover
   :header-rows: 1
   :widths: 10 14 17 19 9 8 23

   * - Mode
     - Exception
     - From
     - To
     - s05
     - x01
     - Reason
   * - ``func``, ``shift``
     - Bound and hold cut
     - clock ``apb_pclk``
     - core synchronizer first stages
     - 3 of 61
     - 3
     - Synchronizer input from an asynchronous clock
   * - ``func``, ``shift``
     - Bound and hold cut
     - ``u_apb_regs.committed_*``
     - ``u_desc_unit.pending_*`` (five fields)
     - 58 of 61
     - 58
     - Held copy, loaded on the synchronized configuration request
   * - ``func``, ``shift``
     - Bound and hold cut
     - clock ``clk``
     - APB synchronizer first stages
     - 6 of 47
     - 6
     - Synchronizer input from an asynchronous clock
   * - ``func``, ``shift``
     - Bound and hold cut
     - ``u_core_ctrl.snapshot_*`` (three fields)
     - Event, block and repetition registers, event gate enable
     - 41 of 47
     - 41
     - Held snapshot, loaded on the synchronized snapshot request
   * - ``func``
     - Bound and hold cut
     - ``rst_n``, ``apb_presetn``
     - Reset synchronizer first stages
     - 4
     - 2
     - Asynchronous reset pin into its synchronizer
   * - ``shift``
     - Bound and hold cut
     - ``rst_n``, ``apb_presetn``
     - Everything (no ``-to``)
     - 711
     - 711
     - Raw pins drive the resets through the scan bypass
   * - ``func``
     - Case analysis
     - ``scan_mode`` 0, ``scan_en`` 0
     - --
     - --
     - --
     - Functional mode
   * - ``shift``
     - Case analysis
     - ``scan_mode`` 1, ``scan_en`` 1
     - --
     - --
     - --
     - Shift mode

In run s05 each mode had six path exceptions: a bound and a hold cut from ``apb_pclk`` to
``clk`` (61 endpoints each), the same from ``clk`` to ``apb_pclk`` (47 each) and the same
from the raw resets (4 each in ``func``, 711 each in ``shift``). With the two case
analysis settings of each mode these are the 16 exceptions of run s05, and their
endpoints add up to 1,862 over both modes (224 in ``func``, 1,638 in ``shift``). The
54,512 timed endpoints of the same report are likewise the sum of both modes (27,257 and
27,255).

The clock-wide exceptions of run s05 covered the crossing registers of section 4 and
nothing else, so splitting them by register group leaves their endpoints unchanged. The
functional reset bound also covered the input of the scan bypass gate of each reset
synchronizer, where ``scan_mode`` at 0 stops the path. It now ends at the first stage
alone. The shift reset bound is left without ``-to``, because each of its 711 endpoints
lies on the reset network that the bypass drives, and it binds the worst setup path of
``shift`` (103.7 ps of slack from ``rst_n`` at SS). In run x01 each mode has ten path
exceptions, so the block has 24 exceptions in all, covering 1,858 endpoints (220 in
``func``, 1,638 in ``shift``). On the routed netlist of release 1.1 (run s10) every count
is the same but that of the shift reset bound, which covers 722 endpoints of the reset
network, so the exceptions cover 1,880 endpoints (220 in ``func``, 1,660 in ``shift``), the
sign-off's figure of that run. On the routed netlist of release 1.2 (run s12), with ECO 1's
56 new flops and its patched crossing lists, the sign-off counts the same 24 exceptions
covering 1,984 of 54,788 timed endpoints. That run did not split the count by mode.

6 Counting
==========

``scripts/count_exceptions.tcl`` reads the routed netlist into OpenSTA with the SS views,
reads one mode's SDC and records each exception with its file and line. It counts the
endpoints of the min and max paths that match the exception's own ``-from``, ``-to`` and
``-through``, with the hold false paths held back until all are counted, and lists the
register groups at each end with the worst setup slack. It then lists the endpoints
between the clocks that no bound reaches, or whose hold is still timed. The clock arc of
the kit's ICG cell is conditioned on its enables, and with ``scan_en`` held at 1 the timer
passes no edge through it, so the script drops that condition in a run-time copy of the
sequential views. Without it, ``shift`` leaves the gated registers unclocked.

The command for one mode, from the project's root, is the following::

    EXC_MODE=func EXC_SDC=constraints/func.sdc EXC_NETLIST=build/harq_combiner/6_final.v \
    EXC_SPEF=build/signoff/harq_combiner/parasitics/SS.spef \
    EXC_REPORT=build/exceptions/func.rpt EXC_WORK=build/exceptions/views \
    sta -no_init -no_splash -threads 4 -exit scripts/count_exceptions.tcl

The parasitics are optional and change only the slack column. Without them a mode takes
about a minute.

7 Limitations
=============

The structure of each crossing is judged by the sign-off's crossing check in ``func``
only. In ``shift`` the crossings keep their registers and bound, but no search shows that
the scan chains keep out of them. The counts are of the routed netlist of run s05; a new
synthesis keeps the register names, and every pattern of section 4 must still match
(a pattern that matches nothing fails the placement gate). The case analysis rows have no
endpoint count, because they remove paths rather than cover them.
