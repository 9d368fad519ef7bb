Sign-off on the CI build
========================

Both levels were signed off on the layouts that a clean run of the CI script built from commit ``2506918``, side by side on the same machine: the partition whole with ``--record`` at ``-j 4``, the top with every layout, logic and timing check but DRC at ``-j 3``.
The top's GDS was written with ``make top-gds`` before its run reached LVS, after the run had already looked for it.

Partition
---------

The whole run took 53 minutes. Twenty-six checks passed, among them the two that failed on the first layout, and DRC, LVS and gate-level simulation on this layout::

  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  OPEN  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
  FAIL  record       0 of 1 items passed
        fail pending/run: nothing fails under the pending row srb_partition:record:run: remove the row
  SIGNOFF FAIL srb_partition (not signed off): 26 passed; failed: record; open: mutants

The drop is 0.27% on VDD and 0.25% on VSS against the partition's 0.5%, setup slack +28.2 ps, and the workload's power 58.1 mW.
The run wrote the partition's figures to ``runs/signoff.csv``, so the record row is removed from the pending list.
The mutant score is the one open item of the partition.

Top
---

Slack, electrical and gate-level simulation now pass, so the three rows that the first top run had left in the pending list were removed::

  FAIL  slack        42 of 44 items passed
        fail pending/hold/*/FF: nothing fails under the pending row srb_top:slack:hold/*/FF: remove the row
  FAIL  electrical   13 of 14 items passed
        fail pending/port_buffers: nothing fails under the pending row srb_top:electrical:port_buffers: remove the row
  FAIL  gatesim      22 of 23 items passed
        fail pending/final/*: nothing fails under the pending row srb_top:gatesim:final/*: remove the row

The reset crossing of ``presetn`` into the APB bridge's handshake flops still fails and stays listed.
LVS could not run, because the GDS was not there yet.

The top's power check counts only the top's own cells (17.2 mW), because the partition's run had not written its power when the top's was made::

  note: the power of srb_partition is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The top's drop of 1.36% on VDD therefore leaves out the partitions' current, and the summed drop over the SRAM rows that ``scripts/ir_sum.py`` gives from these two runs (0.14% VDD, 0.14% VSS) is no measure of the real sum.
Both must be made again once the partition's whole run has finished.

Unchecked
---------

DRC at the top, the top's LVS, and the top's levels check were not run.
