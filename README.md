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

![Placed top, run r19](doc/images/redshank_ohp_placed.png)

The placed top of run r19, 782 x 160 um: the management end on the west,
then the ports in pairs, each pair's memory columns and shared PM bank
between its two partitions, and the top band along the north edge. The
routed port partition of run r16 is in
[doc/images/ohp_port_routed.png](doc/images/ohp_port_routed.png).

## Status

The design is **not signed off**. The RTL, the testbench and the placement
of both levels are complete at full size. The port partition is routed to GDS
and passes sign-off's timing, layout, power and IR checks; the top is placed
with its clock trees and converges at global route, but its detailed route
does not yet close at the memory pins. The RTL is not yet frozen and coverage
is not yet measured. Open items, each with its figure, are in
[signoff/pending](signoff/pending).

| Target (the specification's) | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput per port and direction | at least 128 Gb/s | 128.0 Gb/s | bench workload | f12ec02 |
| Latency, ingress and egress | at most 10 cycles, fixed | 9 and 9, constant | bench workload | f12ec02 |
| Setup at SS, `ohp_port`, func and shift | 0 ps | +22.0 and +176.8 ps | r16 sign-off | e7a637e |
| Hold at SS and FF, `ohp_port`, both modes | 0 ps | +23.4 and +6.0 ps | r16 sign-off | e7a637e |
| Placed WNS at SS, func, ideal clocks | about -50 ps | `ohp_port` +154 ps, `redshank_ohp` +104 ps | r08 | 5ce53fb |
| Setup and hold, `redshank_ohp` at global route (router's figures) | 0 ps | +155 ps, hold +7 ps | r18 | e7a637e |
| Skew within a domain, `ohp_port` | 100 ps | 41.8 ps | r16 sign-off | e7a637e |
| Insertion delay, `ohp_port` | 600 ps | 208 ps | r16 sign-off | e7a637e |
| Skew and insertion, `redshank_ohp` `reg_clk` | 100 and 600 ps | 101.6 and 671 ps (open) | r19 | e7a637e |
| Hold buffers, `ohp_port` | 8% of cell area | 6.2% | r16 | e7a637e |
| Hold buffers, `redshank_ohp` | 10% of cell area | 20.0% (open) | r19 | e7a637e |
| SLVT share | 32% of cells | 0% | r16 | e7a637e |
| Partition utilization | 58% | 57.9% routed | r16 sign-off | e7a637e |
| Plain channels | 12 um | 5.04 um | r19 | e7a637e |
| Routing layers | M1 to M6 partition, M1 to M7 top | M2 to M6 signal, M1 pin access | r16 | e7a637e |
| Static IR drop, `ohp_port` (its share of 3%) | 1.0% | 0.43% | r16 sign-off | e7a637e |
| DRC and LVS, `ohp_port` | clean | pass | r16 sign-off | e7a637e |
| Cells, `ohp_port` | about 24,000 | 15,601 synthesised, 20,584 routed | r01, r16 | 5ce53fb, e7a637e |
| Cells, top's own logic | about 16,000 | 22,388 synthesised | r09 | 416e18b |

Neither cell count is on plan with `LEVEL_ENGINES` in its accepted range of
4 to 7: a level engine is only about 120 cells, so the partition has 15,366
cells at 4 and 15,601 at 7, and 7 is kept as the nearest. The top's own
logic is larger than planned, mostly flops and the inverters that the kit's
QN-only flops bring. The die is therefore 782 x 160 um (4.9:1) rather than
the planned 165 x 1,000 um. The locked limits state 48,000 and 32,000 planned
cells, twice the specification's figures; this is listed in
[signoff/pending](signoff/pending). The SRAM views are typical-only, so every
figure that rests on their timing is an estimate.

The main open work: close the top's detailed route at the memory pins, bring
its hold buffers under 10% and its `reg_clk` tree under 100 ps of skew and
600 ps of insertion, run the whole sign-off on both levels (gate-level
simulation, equivalence, crossings and the decks), flat timing across the
hierarchy, the runs of design review items DR-8 and DR-9, coverage and the
RTL freeze. The surviving mutants of each level are listed by the mutant
check and need better tests.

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

which runs `signoff run --only lock,design,bench,mutants` on both levels,
the flow of `ohp_port` through scan stitching with its equivalence check,
`signoff run --early` on both levels, the floorplan and scan check, and the
project's own short checks (scan shift, reset, backward-table capture), each
beside a bad input that must fail. It takes about 45 minutes on this
machine, most of it in the two mutant checks, against the 20 minutes we aim
at. `make ohp_port-route
ohp_port-views` builds the partition to GDS and its hand-off views, and
`make redshank_ohp-place` the top through placement; `make own-checks` runs
the project's own checks on whatever the flow has built. Results go to `build/`,
and a stage is redone only when the content of its inputs changes.

The project needs the `signoff` command (version 1.6d), which is the
sign-off of the design: only its SIGNOFF PASS signs a level off. It also
needs the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Yosys and
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
