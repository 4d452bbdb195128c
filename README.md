# Crag-TPF

Crag-TPF is the tenant-partitioned temporal prefetcher of one server
system-cache slice, in ASAP7 at 1.0 GHz. It observes one miss per cycle from
the slice's tag pipeline, learns for each of 16 tenants which line followed
which, and issues up to one prefetch per cycle back to the tag pipeline. The
top level `crag_tpf` holds the tenant map, miss history, dispatch, accuracy
throttle, landing buffers, issue queue and register port. The hardened
partition `crag_bank` is placed eight times and holds the successor index
and history rows in six SRAMs, 48 in all.

![Placed bank](runs/crag_bank_placed.png)

The picture is the placed bank of run bank-place-6 (power grid over the
cells): index ways 0 and 1 at the west edge, ways 2 and 3 at the east edge,
the two history SRAMs in the middle, and the fenced row select above them.

**Status: not signed off.** No level has been routed yet, so no `signoff`
run has judged layout, timing with parasitics, DRC or LVS. The RTL is not
frozen.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names the run that made it (see `runs/runs.csv` and
the records beside it).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Misses observed per kcycle | at least 1000 | 1000 | bench `test=workload`, commit 6e8e1c1 |
| Prefetches issued per kcycle | at least 1000 | 1000 | bench `test=workload`, commit 6e8e1c1 |
| Miss to first prefetch | at most 12 cycles | 11 cycles, every bank | bench `test=latency`, commit 6e8e1c1 |
| Bank cells (estimate 24,000) | ceiling 48,000 | 29,608 synthesized, 25,719 without buffers | bank-place-7 |
| Top cells (estimate 16,000) | ceiling 32,000 | 22,758 synthesized, 20,781 without buffers | top-floorplan-1 |
| Filter depth | 16 to 48 | 16, nearest to the bank estimate | bank-place-6 |
| Bank utilization at start | 53% | 52.7% placed | bank-place-6 |
| Top outline | 6:1 | 1,016.820 x 169.460 um (6.00:1) | top-floorplan-1 |
| Channels between banks | at most 12 um | 10 um | top-floorplan-1 |
| SLVT share | at most 35% | 28.3% of placed bank cells | bank-place-6 |
| Bank setup at SS, placed, ideal clock | WNS near 0 | -0.4 ps with the SRAMs derated by 1.52 | bank-place-8 (`make ci`, commit 6e8e1c1) |
| Mutants caught, top | 26 of 30, 14 of 20 | 23 of 30 (open), control draw passes | `make ci`, commit 6e8e1c1 |
| Mutants caught, bank | 26 of 30, 14 of 20 | 20 of 30 (open), control draw passes | `make ci`, commit 6e8e1c1 |
| Coverage, lines and branches | 90% | top 99.8% and 99.1%, bank 99.6% and 99.5% | `signoff --only coverage`, commit 7e3cc50; passes in `make ci` at 6e8e1c1 |
| Clock skew, insertion, hold buffers, IR drop | 100 ps, 595 ps, 10%, 3% | not measured: no clock tree yet | none |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and design review in `doc/`.
- RTL of both levels and the reference model with the self-checking
  testbench of eleven runs, all passing in `signoff run --only
  lock,design,bench` on both levels.
- Constraints by mode, the flow through placement of the bank and the
  floorplan of the top, the floorplan and scan target check, and the
  four-state reset simulation.

Open:
- Mutant kill below the bar of 26 of 30 on both levels
  (`signoff/pending`). Coverage passes and runs in CI.
- The bank's placed WNS is -0.4 ps at SS (the `cand_` and `cfg_rdata`
  outputs against the 150 ps output budget), with thin margins on the
  SRAM-launched paths (run record bank_place_5).
- Clock trees, routing, GDS, hand-off views, flat timing and full
  `signoff` runs of both levels. Placement of the top.
- The bank's per-corner timing views for the top.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA,
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Verilator,
Icarus Verilog, KLayout and Python 3.11.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command that CI runs: `make ci`, about 25 minutes on a clean clone |
| `make sim` | Testbench runs on the RTL through `signoff` |
| `make crag_bank-place` | Bank from RTL to a placed database |
| `make crag_tpf-floorplan` | Top synthesis and floorplan from the bank's views |
| `make ci` | Function checks, reset check, bank flow and checks, early sign-off of both levels |
| `make checks-cases` | Each project check failing on its bad input |
| `make signoff` | Full `signoff` runs of both levels |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Reference model and testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | Flow library and per-level setup, floorplan, power and clock scripts |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table, records and pictures |
| `tests/cases/` | Bad inputs on which each own check is seen to fail |
