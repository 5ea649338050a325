# Redshank-OHP

Redshank-OHP is the ODU path and tandem connection overhead processor of an
OTN switch. One block serves eight 100G ports: each port monitors PM and
TCM1 to TCM6 of up to 80 ODU paths on ingress, applies the consequent
actions, and inserts fresh PM and TCM overhead with the backward information
on egress, at one 128-bit word per cycle and 1.0 GHz in each direction. The
design is in ASAP7, hardened as eight copies of the port partition `ohp_port`
under the top `redshank_ohp`, which holds the 28 SRAMs, the register port, the
PM engine and the alarm summary. It is signed off in modes `func` and `shift`
at the SS and FF corners.

![Routed top, run r40](doc/images/redshank_ohp_routed.png)

The routed top of run r40, 782 x 160 um: the management end on the west,
then the ports in pairs, each pair's memory columns and shared PM bank
between its two partitions, and the top band along the north edge. The
routed port partition of run r21 is in
[doc/images/ohp_port_routed.png](doc/images/ohp_port_routed.png).

## Status

Both levels are routed to GDS with no router violation, and hold is met in
both modes at both corners within the hold-cell budgets. The port partition
`ohp_port` is signed off (SIGNOFF PASS on the layout of r21, rebuilt by
`make` in r40, r44 and r47, and signed off again in r47 on the current
testbench, commit d348d5f). The top is **not signed off**: its sign-off run ends
OPEN (r40 to r47; in r47 on commit d348d5f), and every open item
stands, with its figure, in [signoff/pending](signoff/pending). The main
ones:

- At the top, sign-off counts the framer and fabric budgets from the clock
  pins, because the port registers lie inside the partitions, whose timing
  views it leaves out of the budgets' reference. Output setup then misses by
  112 ps and input hold by 193 ps at SS (r40). This is listed as a fault of the
  command; our flat timing check, which reads the partitions' netlists and
  counts from those registers, meets setup and hold in both modes at both
  corners.
- The cell counts differ from plan (below), and the locked limits state
  twice the specification's planned counts.

Every own check of both levels passes on r21 and r40 (`make own-checks`,
run again on the layouts rebuilt in r44 and r47).

| Target (the specification's) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput per port and direction | at least 128 Gb/s | 128.0 Gb/s | bench workload, r47 sign-off of `ohp_port` | d348d5f |
| Latency, ingress and egress | at most 10 cycles, fixed | 9 and 9, constant | bench workload, r47 sign-off of `ohp_port` | d348d5f |
| Setup and hold, `ohp_port`, both modes, SS and FF | 0 ps | +29.8 and +5.2 ps | r21 layout, r47 sign-off | d348d5f |
| Setup and hold across both levels, flat, both modes, SS and FF | 0 ps | +119 and +5 ps | r40 flat timing | c3b8352 |
| Setup and hold, `redshank_ohp`, sign-off | 0 ps | framer and fabric ports -112 and -193 ps (tool fault, open); every other path met | r40 layout, r47 sign-off | d348d5f |
| Skew within a domain | 100 ps | partition 44.2 ps; port clocks flat 42.1 ps; `reg_clk` 47.0 ps; `scan_clk` in shift, flat, 93.2 ps | r21, r40 | c3b8352 |
| Insertion delay | 600 ps | partition 216.6 ps; port clocks flat 344.4 ps; `reg_clk` 580.9 ps; `scan_clk` flat 581.3 ps | r21, r40 | c3b8352 |
| Hold buffers, `ohp_port` | 8% of cell area | 6.6% | r21 | e4d42cc |
| Hold buffers, `redshank_ohp` | 10% of cell area | 4.9% | r40 | c3b8352 |
| SLVT share | 32% of cells | 0% | r21, r40 | c3b8352 |
| Partition utilization | 58% | 57.6% routed | r21 | e4d42cc |
| Plain channels | 12 um | 5.04 um | r40 | c3b8352 |
| Routing layers | M1 to M6 partition, M1 to M7 top | M2 to M6 and M2 to M7 signal, M1 pin access | r21, r40 | c3b8352 |
| Static IR drop, partition's share of 3% | 1.0% | 0.42% | r21 layout, r47 sign-off | d348d5f |
| Static IR drop, top's share of 3% | 2.0% | 1.34% | r40 layout, r47 sign-off | d348d5f |
| DRC and LVS | clean | pass on both levels (DRC on the windows that sign-off draws) | r47 sign-off | d348d5f |
| Cells, `ohp_port` | about 24,000 | 15,601 synthesised, 20,926 routed | r01, r21 | e4d42cc |
| Cells, top's own logic | about 16,000 | 22,442 synthesised, 39,523 routed | r40 sign-off | c3b8352 |

Neither cell count is on plan with `LEVEL_ENGINES` in its accepted range of
4 to 7: a level engine is only about 120 cells, so the partition has 15,366
cells at 4 and 15,601 at 7, and 7 is kept as the nearest. The top's own
logic is larger than planned, mostly flops and the inverters that the kit's
QN-only flops bring. The die is therefore 782 x 160 um (4.9:1) rather than
the planned 165 x 1,000 um. The SRAM views are typical-only, so every figure
that rests on their timing is an estimate.

The testbench reaches 99.4% of the RTL's lines and 99.3% of its branches on
the partition (99.5% and 99.5% at the top), and catches 30 of 30 and 19 of
20 of sign-off's drawn mutants there and 29 of 30 and 20 of 20 at the top
(r47 on commit d348d5f, both levels' sign-off runs). Coverage is part of
CI. Two more draws of mutants, run as probes of the bench, catch 29 of 30
and 19 of 20 (second draw, r47 on 4883120) and 29 of 30 and 19 of 20
(third, r44 on cf59336) on the partition, and 29 of 30 and 20 of 20
(second) and 30 of 30 and 20 of 20 (third) at the top (r45, on 9ce1720).
Sign-off runs the bench at its seed 1 only; its twelve tests also pass at
seeds 2 to 9 (r47, on d348d5f, run by hand).

The RTL is frozen at commit 66f8434, its last change. A later RTL change
needs a reason from a report, a review or a failing test, written in its
commit.

### Known weaknesses

- Two mutants of sign-off's draw survive (r47, as in r41), neither visible
  in RTL simulation: `reg_xing` raised inverted (it only reorders two
  synchronisers that resolve together), and the `rx_idle` term of
  `reg_access` (the top toggles its request only after the acknowledge, so
  the decode cycle never sees it change).
- Other draws (`--seed 2` and `--seed 3`) leave one survivor at the top in
  the second (r45), and two and two on the partition (r47 and r44). At the top: a
  PM slice's lane sending with `~cmd_ready` stuck at 1, equivalent by
  reasoning (a command never waits while lanes are sent). A PM slice's
  backlog synchroniser stuck at 1 (third draw), which puts records before a
  waiting `PM_CMD`, is caught since commit acf5640 by a bound on the
  command's time among records in `pm_second`. On the partition, second draw: a clock
  gate held open in front of registers that the memory takes only with
  their write enable, and the channel of a cell taken from its last word
  instead of its first (both equivalent by reasoning). Its third survivor
  of r44, the datapath's second-read gate of the backward table inverted,
  which shows only when a register read of the table and a write after read
  2 share a slot, is caught since commit afab105, whose swept reads hold
  egress to the word of its second read (r46, and in the draw's sign-off
  run of r47). Third draw: bit 62 of the backward-table read
  register stuck at 0 and the table's write enable stuck at 1, both
  equivalent in function by reasoning (those bits are always written 0, and
  the stuck enable rewrites the last word with the same data). A third
  survivor of that draw, `pm_queue` keeping a record that a `reg_clk` reset
  cuts off, is caught since commit cf59336 by a lower bound on the cut
  count. None of the equivalences was proved formally. The survivors and
  the reasons are in
  [runs/r47-short-frame-stat.rst](runs/r47-short-frame-stat.rst),
  [runs/r46-backward-second-read.rst](runs/r46-backward-second-read.rst),
  [runs/r45-bench-compile.rst](runs/r45-bench-compile.rst),
  [runs/r44-epoch-sweep.rst](runs/r44-epoch-sweep.rst),
  [runs/r42-bench-every-port.rst](runs/r42-bench-every-port.rst) and
  [runs/r41-bench-probes.rst](runs/r41-bench-probes.rst).
- The bench's one-cell short frames, used outside `pm_second`, carry no
  STAT or BDI changes. In them the row 2 overhead word comes two words after
  row 1's, and the sink takes the row 1 defects of levels 4 to 6 into row 2
  only from three words on, so the PM record and backward word carry the
  previous frame's defects there (r47). A legal stream puts the two words 239
  words apart. `pm_second` uses short frames of two cells, which carry the
  changes and are checked.
- The bench leaves three places of the RTL unreached (r44, as in r41): the unused
  encodings of `eg_source`'s access state, and the saturation of the 16-bit
  lost-record count of `pm_queue` and of the 17-bit PM counts of
  `pm_slice`, which the unit benches reach instead.
- The top-level bench saturates only the 8-bit short counts (at 254, 255
  and over 255 events). The 17-bit PM counts and the 16-bit counters of the
  partition and of `PM_CUT` take 0.5 to 1 ms of traffic to fill and the
  register map has no preset, so their saturation is tested in unit benches
  of `pm_slice` and `pm_queue` (`make check-saturation`), whose port ends are
  small behavioural models. A 17-bit count is read once at each of its steps
  (one field a step). The `PM_CUT` test reaches two losses in one cycle (a
  held record and the next request behind it, when the port's rx domain
  resets) only while a `PM_CMD` holds the slice's slots, and reads the
  bench's view of the slice's flops to find that cycle.
- The test of `rx_open` reads STATUS about two `reg_clk` cycles after a short
  `reg_clk` reset; it passed at eight timing offsets, but its margin is
  small.
- The short-count test uses shortened frames of one cell each, which keep
  the overhead words but not the frame's length.
- The flat timing check counts 772 drivers without a load apart from its
  annotation figure: each is one output of a full adder whose other output
  is used (96 in each partition, 4 at the top, r40). No cell of either level
  is without a load.
- At the top, hold in shift at FF is met by 2.0 ps at sign-off (r40 to r47, at
  `u_pm_slice3` from a partition's PM record), where the router's own
  extracted timing read 8 ps.
- The top's repair on extracted wires asks outputs to hold longer in shift
  than the constraints do (80 ps for the top's flops, 30 ps for the
  partitions'), because flat the shift budgets count from the partitions'
  leaves. The figures come from r27 and are not derived again in each run.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file, with the memory, clock-gate, synchroniser and clock-mux wrappers |
| `tb/` | The reference model and the self-checking top-level testbench, and our own macro models (`tb/models/`) |
| `constraints/` | SDC of each level in `func` and `shift` |
| `flow/` | The implementation scripts: a small Tcl library and each level's setup, floorplan, pin, power-grid, clock and ECO files |
| `tools/` | What names the synthesis, layout, simulation and equivalence tools: their make include, the synthesis script, the router's hooks, and their versions ([tools/README.rst](tools/README.rst)) |
| `signoff/` | The sign-off configuration of each level, its locked limits, and the open items |
| `designs/` | The design description of each level |
| `scripts/` | The project's own checks: floorplan and scan targets, scan shift, reset, layout figures, flat timing, backward-table capture |
| `doc/` | [Specification](doc/specification.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst) and [integration notes](doc/integration.rst) |
| `runs/` | The table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs that the project's own checks must fail on |

## Building and testing

The test command is

    make ci

which runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the flow of `ohp_port` through scan stitching with its equivalence
check, `signoff run --early` on both levels, the floorplan and scan check,
and the project's own short checks (scan shift, reset, counter saturation,
backward-table capture), each beside a bad input that must fail. The two
sign-off runs on the RTL, the partition's flow with its early run and the
top's synthesis with its early run go side by side, and the rest one at a
time. In a fresh clone with an empty HOME it passed 15 of 15 checks in 9.3
minutes at commit d348d5f beside the top's sign-off run (r47), and in 14.75
minutes alone at 9ce1720 on an earlier machine (r45), within the 20 we aim
at; most of it is the top's mutant check. Each test of the bench runs in an
initial block of its own, which cut the bench's compile from 12 minutes to
one (r45). The bench's twelve runs took under 40 s in both levels' sign-off
runs on d348d5f (r47), where sign-off notes nothing. In r45 and r46 they
took 43 to 61 s, over the 40 s above which sign-off notes that its
gate-level and mutant checks slow down, and passed with that note.

`make ohp_port-route ohp_port-views` builds the partition to GDS and its
hand-off views (LEF, Liberty and SPEF at SS, TT and FF, each written in a
session of its own), and `make redshank_ohp-route` the top to GDS on them.
`make signoff` is the release run: both levels from the sources to GDS and
views, the sign-off command on each, and the own checks. In a fresh clone it
took 83 minutes on this machine (commit 257563b), and it fails for as long
as the top's sign-off is open. `make own-checks`
runs the project's own checks on what the flow has built:
scan shift through every chain, the four-state reset check, counter
saturation in RTL unit benches, the layout
figures of each level (hold cells, SLVT share, utilization, channels, skew
and insertion), and flat timing across the hierarchy in both modes at SS and
FF. Results go to `build/`, and a stage is redone only when the content of
its inputs changes.

The project needs the `signoff` command (version 1.6d), which is the
sign-off of the design: only its SIGNOFF PASS signs a level off. Where the
command itself cannot serve the design, the item stays open in
[signoff/pending](signoff/pending) with a reason that starts with `tool:`,
and the smallest own check stands in; at present that is the top's port
budgets, for which flat timing stands in. The project also needs the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Yosys and
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
