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

![Routed top, run r48](doc/images/redshank_ohp_routed.png)

The routed top of run r48, 782 x 160 um: the management end on the west,
then the ports in pairs, each pair's memory columns and shared PM bank
between its two partitions, and the top band along the north edge. The
routed port partition of run r48 is in
[doc/images/ohp_port_routed.png](doc/images/ohp_port_routed.png). Both
pictures are written by `make ohp_port-route redshank_ohp-route`
(`reports/route.png` of each level) and copied here.

## Status

Both levels were laid out again in r48 from the sources by `make`, on the
RTL of commit c8b59ff, which mends the backward-table clear after a short
rx reset and takes BDI after 5 frames. This is a new run of the flow, not an
ECO, and the flow holds no ECO or metal-change scripts that it leaves
behind. Both levels are routed to GDS with no router violation, and hold is
met in both modes at both corners within the hold-cell budgets. The port
partition `ohp_port` is signed off (SIGNOFF PASS in r48 on commit 8e0b5f9).
The top is **not signed off**: its sign-off run ends OPEN (r48 on commit
8e0b5f9, where 28 checks pass and only the four `tool:` slack rows are
open), and every open item stands, with its figure, in
[signoff/pending](signoff/pending).
The main ones:

- At the top, sign-off counts the framer and fabric budgets from the clock
  pins, because the port registers lie inside the partitions, whose timing
  views it leaves out of the budgets' reference. Output setup then misses by
  137 ps and input hold by 201 ps at SS (r48). This is listed as a fault of
  the command. Our flat timing check reads both levels' netlists and
  parasitics, then the SDC, so that each budget counts from the register
  that the SDC picks on extracted wires (it prints them), and it meets these
  ports in both modes at both corners: output setup +194 ps at SS, input
  hold +59 ps at SS and +18 ps at FF in func, and +3 ps at FF in shift
  (r48).
- The cell counts differ from plan (below), and the locked limits state
  twice the specification's planned counts.

Every own check of both levels passes on the layouts of r48 (`make
own-checks`).

| Target (the specification's) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput per port and direction | at least 128 Gb/s | 128.0 Gb/s | bench workload, r48 sign-off of `ohp_port` | 8e0b5f9 |
| Latency, ingress and egress | at most 10 cycles, fixed | 9 and 9, constant | bench workload, r48 sign-off of `ohp_port` | 8e0b5f9 |
| Setup and hold, `ohp_port`, both modes, SS and FF | 0 ps | +35.6 and +5.4 ps | r48 sign-off | 8e0b5f9 |
| Setup and hold across both levels, flat, both modes, SS and FF | 0 ps | +135 and +3 ps (hold +6 ps in func, +3 ps in shift, at FF) | r48 flat timing | 8e0b5f9 |
| Setup and hold, `redshank_ohp`, sign-off | 0 ps | framer and fabric ports -137 and -201 ps (tool fault, open); every other path met | r48 sign-off | 8e0b5f9 |
| Skew within a domain | 100 ps | partition 48.0 ps; port clocks flat 52.2 ps; `reg_clk` 55.9 ps; `scan_clk` in shift, flat, 80.9 ps | r48 | 8e0b5f9 |
| Insertion delay | 600 ps | partition 213.3 ps; port clocks flat 339.3 ps; `reg_clk` 547.6 ps; `scan_clk` flat 566.8 ps | r48 | 8e0b5f9 |
| Hold buffers, `ohp_port` | 8% of cell area | 5.9% | r48 | 8e0b5f9 |
| Hold buffers, `redshank_ohp` | 10% of cell area | 4.3% | r48 | 8e0b5f9 |
| SLVT share | 32% of cells | 0% | r48 | 8e0b5f9 |
| Partition utilization | 58% | 56.6% routed | r48 | 8e0b5f9 |
| Plain channels | 12 um | 5.04 um | r48 | 8e0b5f9 |
| Routing layers | M1 to M6 partition, M1 to M7 top | M2 to M6 and M2 to M7 signal, M1 pin access | r48 | 8e0b5f9 |
| Static IR drop, partition's share of 3% | 1.0% | 0.44% | r48 sign-off | 8e0b5f9 |
| Static IR drop, top's share of 3% | 2.0% | 1.34% | r48 sign-off | 8e0b5f9 |
| DRC and LVS | clean | pass on both levels (DRC on the windows that sign-off draws) | r48 sign-off | 8e0b5f9 |
| Cells, `ohp_port` | about 24,000 | 15,633 synthesised, 20,342 routed | r48 | 8e0b5f9 |
| Cells, top's own logic | about 16,000 | 22,442 synthesised, 38,482 routed | r48 | 8e0b5f9 |

Neither cell count is on plan with `LEVEL_ENGINES` in its accepted range of
4 to 7: a level engine is only about 120 cells, so the partition had 15,366
cells at 4 and 15,601 at 7 (r01), and 7 is kept as the nearest (15,633
cells in r48). The top's own
logic is larger than planned, mostly flops and the inverters that the kit's
QN-only flops bring. The die is therefore 782 x 160 um (4.9:1) rather than
the planned 165 x 1,000 um. The SRAM views are typical-only, so every figure
that rests on their timing is an estimate.

The testbench reaches 99.4% of the RTL's lines and 99.3% of its branches on
the partition (99.5% and 99.4% at the top), and catches 30 of 30 and 19 of
20 of sign-off's drawn mutants there and 29 of 30 and 20 of 20 at the top
(r48 on commit 8e0b5f9, both levels' sign-off runs). Coverage is part of CI.
The second draw of mutants (`--seed 2`), run as a probe of the bench on
commit 8cb480f, catches 29 of 30 and 19 of 20 on the partition and 29 of 30
and 20 of 20 at the top (r48), with the same survivors as on earlier RTL.
The third draw was last run on earlier RTL: 29 of 30 and 19 of 20 on the
partition (r44, on cf59336) and 30 of 30 and 20 of 20 at the top (r45, on
9ce1720). Sign-off runs the bench at its seed 1 only; its twelve tests also
pass at seeds 2 to 9 (r48, on 8e0b5f9, sign-off's build of the top's bench
run by hand).

The RTL is frozen at commit c8b59ff, its last change (the two repairs of
r48). A later RTL change needs a reason from a report, a review or a
failing test, written in its commit.

### Known weaknesses

- Two mutants of sign-off's draw survive (r48, as in r41), neither visible
  in RTL simulation: `reg_xing` raised inverted (it only reorders two
  synchronisers that resolve together), and the `rx_idle` term of
  `reg_access` (the top toggles its request only after the acknowledge, so
  the decode cycle never sees it change).
- Other draws (`--seed 2` and `--seed 3`) leave one survivor at the top in
  the second (r45 and r48), and two and two on the partition (r47 and r48,
  and r44). At the top: a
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
  [runs/r48-clear-and-bdi.rst](runs/r48-clear-and-bdi.rst),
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
  words apart. `pm_second` uses short frames of two cells, and the BDI test
  in `port_zero` frames of thirteen words, which carry the changes and are
  checked.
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
  is used (96 in each partition, 4 at the top, r48). No cell of either level
  is without a load.
- At the top, hold in shift at FF is met by 1.0 ps at sign-off (r48, from
  `u_port4/rga_rx_rdata[56]` to `u_reg_xing4.rdata[24]`), where flat timing
  reads 3 ps. The rx scan clock pins now stand 17 ps further ahead of the
  top's flops than the tx pins, which keeps `scan_clk`'s skew in shift at
  80.9 ps but gives the rx outputs less hold; before r48 the figure was
  2.0 ps (r40 to r47).
- The tests of the torn backward-table word after a short rx reset (in
  `rx_reset` at 250 ps and `tx_reset` at 900 ps) time each reset from the
  bench's own count of the RTL's cycles (the write on the ninth rx edge, the
  reads on tx edges 2, 4 and 6). Should those cycles change, the tests could
  stop meeting the write without failing; only their failure on the RTL
  before the mend (r48) shows that they aim right now.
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
time. In a fresh clone with an empty HOME it passed 15 of 15 checks in 7.0
minutes at commit 98b0b10 (r48), and in 14.75 minutes at 9ce1720 on an
earlier machine (r45), within the 20 we aim at; most of it is the top's
mutant check. Each test of the bench runs in an initial block of its own,
which cut the bench's compile from 12 minutes to one (r45). The bench's
twelve runs took 41 s in the partition's sign-off run of r48 and 34 s in
the top's, beside other runs on the machine. Above 40 s sign-off notes that
its gate-level and mutant checks slow down, and the run passes with that
note (as in r45 and r46, at 43 to 61 s).

`make ohp_port-route ohp_port-views` builds the partition to GDS and its
hand-off views (LEF, Liberty and SPEF at SS, TT and FF, each written in a
session of its own), and `make redshank_ohp-route` the top to GDS on them.
`make signoff` is the release run: both levels from the sources to GDS and
views, the sign-off command on each, and the own checks. In a fresh clone it
took 83 minutes on an earlier machine (commit 257563b), and it fails for as long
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
