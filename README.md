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
`runs/bank_route_2.rst`). The top is not signed off.
The top is placed on a widened outline (1,039.716 x 173.270 um, 6.00:1,
margin 5.5 um) with its own H-tree built and globally routed without
overflow (run top-grt-1); its detailed route stops where nets meet the
bank pins at the row's north edge (DRT-0255), and flat timing, skew and
insertion have not been measured on routed layouts.

![Routed bank](runs/crag_bank_routed.png)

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
| Top clock to the bank pins, SS | 330 ps by plan | 427.3 to 429.3 ps (placement parasitics) | top-grt-1, `make crag_tpf-clock` |
| Top registers' clock, SS | near the banks' registers | 649.7 ps mean, skew 23.1 ps over 5,870 pins (placement parasitics) | top-grt-1 |
| Channels between banks | at most 12 um | 9.97 to 10.02 um (on track) | top-grt-1 |
| Flat skew, insertion, IR drop | 100 ps, 595 ps, 3% | not measured: no routed level yet | none |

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

Open:
- The bank's clock tree is still slower than planned: 215 ps on average
  and 230 ps latest at SS, against 170 ps, which leaves the top's tree
  365 ps against the 595 ps limit. The free registers pass three buffers
  that only match them to the clock gates' deeper branches.
- Clock insertion: 428 ps to the bank pins at SS on the top's H-tree
  (placement parasitics) plus up to 321 ps inside a routed bank is about
  750 ps against the 595 ps limit. The plan's 330 plus 170 ps does not
  hold; both trees need rework before the outlines can be fixed.
- The top's detailed route (DRT-0255 at the bank pins), power grid check
  with the bump-site sources, GDS and full `signoff` run.
- Flat timing, skew and insertion on routed layouts at SS and FF, and the
  scan shift through all 68 chains on the top's final database.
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
