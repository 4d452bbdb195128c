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

The picture is the placed bank of run bank-route-5: the
four index ways in one row on the south edge, the two history SRAMs hanging
from the north edge above the outer ways, and the logic in the middle,
which every SRAM pin faces.

**Status: not signed off.** The bank `crag_bank` is signed off: run
bank-route-5 is routed without a router violation, written to GDS, and its
full `signoff run signoff/crag_bank.toml --record` ends SIGNOFF PASS with
27 checks passed (figures in `runs/signoff.csv`, record
`runs/bank_route_2.rst`). The top is not signed off. Against the signed-off
bank's views it is placed, clocked by its SLVT H-tree and globally routed
without overflow (run top-route-2, commit 44a2c80 with an x12 clock
driver in its SDC, record `runs/top_route_1.rst`). Its detailed route
stopped in the seventh pass on an internal error of the router, with 87
violations left, so the top has no GDS or `signoff` run, and flat
timing, skew and insertion on routed layouts are open
(`signoff/pending`).

![Routed bank](runs/crag_bank_routed.png)

![Top after the tree stage](runs/crag_tpf_placed.png)

The second picture is the top after the tree stage of run top-route-2:
the eight banks west to east, the top's region at the west end and the
10 um channels. Its standard cells are too small to show at this scale.

**RTL freeze.** The RTL of both levels is frozen at commit 6e8e1c1, the
last commit that changed `rtl/`. Later changes are to the testbench,
constraints, flow and documents only. The outlines are derived in the
specification (section Floorplan) and listed in the integration notes.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names the run that made it (see `runs/runs.csv` and
the records beside it). Figures on SRAM paths rest on typical-only SRAM
views with a corner derate and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Misses observed per kcycle | at least 1000 | 1000 | bench `test=workload`, commit f4890d3 |
| Prefetches issued per kcycle | at least 1000 | 1000 | bench `test=workload`, commit f4890d3 |
| Miss to first prefetch | at most 12 cycles | 11 cycles, every bank | bench `test=latency`, commit f4890d3 |
| Mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | `signoff --only mutants`, commit f4890d3 content |
| Mutants caught, bank | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | `signoff --only mutants`, commit f4890d3 content |
| Coverage, lines and branches | 90% | top 99.8% and 99.4%, bank 99.6% and 99.5% | `signoff --only coverage`, commit f4890d3 content |
| Bank cells (estimate 24,000) | ceiling 48,000 | 29,699 synthesized, 25,800 without buffers; 29,613 routed | bank-route-5 |
| Top cells (estimate 16,000) | ceiling 32,000 | 22,758 synthesized, 20,781 without buffers | top-floorplan-1 |
| Filter depth | 16 to 48 | 16, nearest to the bank estimate | bank-place-6 |
| Bank utilization | 53% at start | 53.9% routed | bank-route-5, `make check-partitions-bank` |
| Bank setup at SS, routed | WNS 0 | +7.6 ps (`signoff` slack, SS, every mode) | bank-route-5, `signoff run signoff/crag_bank.toml` |
| Bank hold, routed | no miss | +6.2 ps, worst corner (`signoff`) | bank-route-5 |
| Bank clock insertion, SS | 170 ps by plan | 169.4 to 230.0 ps, mean 215.1 ps (sign-off's SS parasitics) | bank-route-5, `make check-latency-bank` on the routed bank |
| Hold buffers | under 10% of cell area | 2.82% of the bank's cell area | bank-route-5, `make check-hold-bank` |
| SLVT share | at most 35% | 25.8% of the bank's cells | bank-route-5, `make check-slvt-bank` |
| Top outline | 6:1 | 1,039.716 x 173.270 um (6.00:1), top region 51.9 um | top-grt-1 |
| Top clock to the bank pins, SS | 330 ps by plan | 333.6 to 335.6 ps (tree stage, placement parasitics) | top-route-2, clock report |
| Top registers' clock, SS | near the banks' registers | 578.0 ps mean, 564.5 to 591.5 ps (tree stage); 628 ps at `u_accuracy/throttle[2]` at global route | top-route-2 |
| Top setup at SS | WNS 0 | -243.9 ps, TNS -15.8 ns after global route (flow) | top-route-2 |
| Hold buffers, whole top | under 10% of cell area | 3.40% of 36,919 um2 (global route) | top-route-2, `make check-hold` |
| SLVT share, whole top | at most 35% | 24.6% of 266,960 cells (global route) | top-route-2, `make check-slvt` |
| Channels between banks | at most 12 um | 9.97 to 10.02 um (on track) | top-route-2, `make check-partitions` |
| Scan chains at the top | 68 chains flushed | 68 traced, 5,866 scan flops all on chains (global route); shift on the placed top of c14660b passes all 68 | top-route-2; check-scan |
| Flat skew, insertion, IR drop | 100 ps, 595 ps, 3% | not measured: no routed top yet | none |

## What is closed and what is open

Closed:
- Specification, interface, integration notes and design review in `doc/`.
- RTL of both levels and the reference model with the self-checking
  testbench of twelve runs, passing `signoff run --only
  lock,design,bench,coverage,mutants` on both levels; mutants at or above
  the bar on both levels.
- Constraints by mode, the floorplan and scan target check, the four-state
  reset simulation, and the bank flow through placement, all in CI.
- The bank to GDS and SIGNOFF PASS (run bank-route-5, records
  bank_route_1 and bank_route_2): one supply grid whose M5 straps cross the
  SRAMs, an SLVT clock tree with an x16 root, each SRAM clock on a buffer
  of its own beside the pin at the register leaves' level, buffered scan
  ports, setup repaired with a 25 ps margin.
- Per-corner bank views (slow, typical, fast) from the routed bank with
  extracted parasitics, each written in a session of its own from an SDC
  without a driving cell (`make crag_bank-views`).
- The project's flat timing, skew and insertion check, with its bad case
  (`make check-flat-timing`, `make check-flat-timing-case`), tested on
  stand-in data only.
- The top's flow to global route without overflow (run top-route-2): rows
  2 um from the banks, two rows of cuts in the bank supply stacks, signal
  wire estimated at M6's RC from placement on, and an H-tree that brings
  the bank pins to 334 ps at SS after the tree.

Open:
- The bank's clock tree is still slower than planned: 215 ps on average
  and 230 ps latest at SS, against 170 ps, which leaves the top's tree
  365 ps against the 595 ps limit. The free registers pass three buffers
  that only match them to the clock gates' deeper branches.
- Clock insertion: 334 ps to the bank pins plus up to 230 ps inside a
  bank, and 591.5 ps at the top's latest register after the tree, leave
  under 4 ps against the 595 ps limit by estimate; at global route one
  top register was clocked at 628 ps. The return wire to the tap is longer
  than a bank branch, and the top's free registers pass three buffers that
  only match them to the clock gates' branches.
- The top's detailed route (stopped in its seventh pass by a router error,
  `vector<bool>::_M_fill_insert`, with 87 violations left), GDS, power grid with the bump-site sources and the full
  `signoff` run. Setup at SS after global route is -243.9 ps on long
  wires to the far banks.
- Flat timing, skew and insertion on routed layouts at SS and FF, and the
  scan shift through all 68 chains on the top's final database.
- The latency table's top row disagrees with the clock report on the
  unextracted top (`signoff/pending`, latency_table).
- Run top-route-2 used an x12 clock driver in its SDC; the committed SDC
  has the BUFx2 that sign-off's port table requires, so a rebuild differs
  by that driver.
- Three mutants survive. They are argued equivalent, without a proof: the
  issue tag's bit 6 never separates two lines of one bank and set, the
  bank's reset quota of 1536 in place of 1024 is never reached, since no
  tenant holds more than 1024 ways of a bank, and the owner check of a
  row never fails, because a valid row always belongs to its entry.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA,
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Verilator,
Icarus Verilog, KLayout and Python 3.11.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command that CI runs: `make ci` |
| `make sim` | Testbench runs on the RTL through `signoff` |
| `make crag_bank-place` | Bank from RTL to a placed database |
| `make crag_bank-cts`, `-grt`, `-route`, `-final` | Bank clock tree, global route, detailed route, GDS |
| `make crag_bank-views` | Bank LEF and Liberty views at SS, TT and FF |
| `make crag_tpf-floorplan` | Top synthesis and floorplan from the bank's views |
| `make ci` | Function checks, reset check, bank flow and checks, early sign-off of both levels |
| `make checks-cases` | Each project check failing on its bad input |
| `make signoff` | Both levels to GDS, full `signoff` runs and the project's checks |

One make at a time drives a level's flow. A long run can hold the level's
lock (`CRAG_FLOW_LOCKED=1 flock build/crag_bank.lock make crag_bank-final`),
and a second make then stops instead of rebuilding under it.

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
