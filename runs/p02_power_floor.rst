p02: what sets the partial-load share
======================================

1. Question
-----------

After p01 the partial-load share stood at 44.2% of full load against at most 40%, and
p01 listed four gates not yet tried: one ahead of each channel's engine and bank ports,
one ahead of the input stages between beats, the dispatch age matrix gated by row, and
one ahead of the reader outside read-outs. This run asks which of them, or what else,
can bring the share under 40%.

2. Method
---------

``make power-breakdown CHECK_STAGE=6_final`` on the routed block of s03 (commit
0d5a5ac), after ``make checks``: the power of each instance at TT with extracted
parasitics, for the activity files of the power check's three runs (test=idle,
test=partial, test=workload on the final netlist). It marks the ungated part of the
``clk`` tree, from the port to the first cell that is not a buffer, and the cells that
this part clocks. The SRAM macros are left out, as in the power check.

3. Figures
----------

The report (``build/checks/power_breakdown.txt``), in mW; ``a`` is a part's partial-load
power above idle as a share of its workload power above idle::

    part                                               cells     idle  partial  workload      a
    logic and repair buffers without a unit name       55302    0.070    1.855     4.335   0.42
    clock tree, ungated part                              44    0.784    0.784     0.784      -
    clock tree, behind gates                            1154    0.120    0.579     1.859   0.26
    flops: drm_crossbar                                 5120    0.002    0.386     1.032   0.37
    flops: combine engines                              1708    0.012    0.241     0.579   0.40
    flops: bank ports                                   1112    0.022    0.150     0.321   0.43
    flops: engine_dispatch                               628    0.006    0.128     0.151   0.84
    flops: buffer_reader                                 709    0.023    0.111     0.212   0.47
    clock gates                                          660    0.044    0.103     0.256   0.28
    flops: row_tracker                                  1592    0.011    0.098     0.581   0.15
    flops: llr_input                                     473    0.023    0.096     0.211   0.39
    flops: llr_weight                                    128    0.000    0.074     0.175   0.42
    flops: desc_unit                                     860    0.040    0.040     0.047   0.00
    flops: core_ctrl                                     111    0.031    0.031     0.031      -
    flops: apb_regs                                      222    0.003    0.003     0.003      -
    flops: core_reset_sync                                 2    0.003    0.003     0.003      -
    total                                              69861    1.193    4.680    10.578   0.37

    cells on the ungated clock tree: 107 clock gates, 123 flops
    idle share 11.3%, partial share 44.2%
    partial = idle + a * (workload - idle) with a = 0.372
    idle floor at which the partial share meets 40% with the same a: 0.445 mW (now 1.193 mW)

The totals equal those of the power check on the same files (4.680 of 10.578 mW).

4. Reading
----------

The partial-load run does 0.37 of the workload's work above idle, and almost every part
follows that ratio: the crossbar 0.37, the engines 0.40, the input stage 0.39. That is
the stimulus, not the design. In the workload window the input runs at one beat a cycle
for about 57% of the cycles and the read-outs fill the rest; in the partial-load window
one beat comes every fourth cycle for about 84% of the cycles (run p01). One beat in
either run carries the same sixteen LLRs, fills the same share of a row word and costs
the same combine, so the work per cycle of the partial-load run is about 0.21 against
0.57 beats.

The share is therefore the idle floor plus 0.37 of the rest, and it reaches 40% only
when the idle floor falls from 1.193 mW to 0.445 mW. Gating more of the work lowers the
partial-load and the workload power in the same proportion and leaves the share where
it is; it moves only with the floor. p01's untried gates are mostly of that kind. A gate
ahead of a channel or of the reader also takes that unit's gates and control flops off
the ungated tree, but the tree must still reach the new gate beside them, so it saves
only the last branches to a few of the tree's 230 cells. Two parts stand out:

- The ungated clock tree, 44 buffers and their wires, takes 0.784 mW in every cycle of
  every run: two thirds of the floor. It reaches 230 cells spread over the core: 107
  clock gates (8 of them the SRAM gates) and 123 control flops with their own enables
  (valid bits, counters and state of the input queue, the descriptor unit, the core
  control, the engines and the bank ports).
- The dispatch age matrix (496 flops) is the only unit whose power does not follow the
  work (a = 0.84): it loads on every edge at which any word becomes full, and in the
  partial-load run its bits flip as often as in the workload. At 0.10 mW it moves the
  share by less than one point.

5. Decision
-----------

A floor of 0.445 mW leaves about 0.1 mW for the ungated tree once the leakage (0.17 mW
in the power check's report of test=partial), the clock pins of the gates and the ungated flops are counted. The tree would
have to stop in most cycles of the partial-load run: a few coarse gates beside the
clock entry, one for each stage group, each enabled in a cycle only when a gate or a
flop under it loads, with the 123 control flops moved behind gates that open when they
change. Every clock path would gain a gate level (insertion is 331 ps now against at
most 350 ps), the coarse enables would be needed one tree stage earlier than the fine
ones (setup is +17.4 ps now), and in the partial-load run the input stages are busy in
most cycles, because one beat passes through four stages in the four cycles before the
next. That is a change of the clock plan and of every unit's enables, not a local fix;
it was not made in this pass. The partial-load miss stays in ``signoff/pending`` with
this analysis as its reason, and the RTL is frozen without it (README).

6. Not done
-----------

No gate of p01's list was built, so their figures above are estimates from the
analysis, not from runs. The coarse-gate plan of section 5 was not built or timed.
