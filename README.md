# Crag-TPF

Crag-TPF is the tenant-partitioned temporal prefetcher of one server
system-cache slice, in ASAP7 at 1.0 GHz. It observes one miss per cycle
from the slice's tag pipeline, learns for each of 16 tenants which line
followed which, and issues up to one prefetch per cycle back to the tag
pipeline. The top level `crag_tpf` holds the tenant map, miss history,
dispatch, accuracy throttle, landing buffers, issue queue and register
port. The hardened partition `crag_bank` is placed eight times and holds
the successor index and history rows in six SRAMs, 48 in all.

![Routed top](runs/crag_tpf_routed.png)

The routed top of run top-route-11, 1,039.716 by 173.270 um: the top's own
logic at the west end, the eight banks in one row, and the top's M6 wires
over the banks' upper part.

**Status: release 1.1, not signed off.** The bank is signed off (run
bank-route-7, SIGNOFF PASS, also with `--release`). The top's figures come
from run top-route-11, the flow of commit 2301740 run from the tree stage
of run top-route-10: routed to GDS without a router violation, it passes
setup at TT and FF, hold at every corner, clocks, routing, lvs and levels.
Setup at SS (-136.7 ps on 122 endpoints), slew (9 pins), static drop and
drc stay open, and the project's checks leave flat setup at SS and clock
insertion open, each in `signoff/pending` with its figure. One `make
signoff` from an empty build folder at commit 0ed5374 rebuilt the bank
equal to bank-route-7 and the top equal to top-route-10. A repair stage on
the routed database (`make crag_tpf-eco`) is a trial: in run eco-10 it
broke the wire spacing at the clock trunk. Since commit 782505f the top's flow puts
x12 buffers on every long wire and feeds the top's registers from two
clock taps; no run of that flow has reached sign-off yet, so the figures
below are still top-route-11's. The release notes are
`doc/release_notes.rst`; the runs are listed in `runs/runs.csv`, those of
this release in `runs/top_route_9.rst`.

## Targets and results

Each figure names the run that made it. Figures on SRAM paths rest on
typical-only SRAM views with a corner derate and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Misses observed, prefetches issued per kcycle | at least 1000 each | 1000 and 1000 | bench `test=workload`, top-route-11 sign-off |
| Miss to first prefetch | at most 12 cycles | 11 cycles | bench `test=latency`, top-route-11 sign-off |
| Mutants caught, bank | 26 of 30 and 14 of 20 | 28 of 30 and 16 of 20; the two survivors of the full set and the top's one (issue tag bit 6) proved equivalent by `make prove-mutants`; four survivors of the control set are not proved | bank-route-7 sign-off |
| Bank setup at SS and hold | 0 | +3.1 ps setup, +7.5 ps hold (FF) | bank-route-7, `signoff` |
| Bank static drop | 1% | 0.60% | bank-route-7, `signoff` ir |
| Bank clock tree, SS | budget 165 to 195 ps | 139.4 to 204.3 ps early to late, mean 182.2 ps | bank-route-7, `make check-latency-bank` |
| Bank cells (planned 30,000) | ceiling 48,000 | 29,700 synthesized | bank-route-7 |
| Top setup at SS | 0 | -136.7 ps on 122 endpoints, 71 of them into banks 6 and 7 (top-route-10: -0.200 ns on 184; top-route-8: -0.211 ns on 342) | top-route-11, `signoff` slack |
| Top setup at TT and FF | 0 | pass, +69.8 ps at TT (top-route-10: -34.5 ps) | top-route-11, `signoff` slack |
| Top hold | 0 | passes at every corner, +0.5 ps at FF (top-route-8: -13.7 ps) | top-route-11, `signoff` slack |
| Slew | 320 ps | 9 pins over at SS, worst 0.411 ns, 8 of them at repeater inputs on the bank wires (top-route-10: 27; top-route-8: 152) | top-route-11, `signoff` electrical |
| Port registers within 50 ps, clock-pin slew | `signoff` clocks | pass | top-route-11, `signoff` clocks |
| Top static drop | 2% | 4.79% on VDD, 6.37% on VSS, at the banks | top-route-11, `signoff` ir |
| Router violations, DRC, LVS | none | 0 router violations; routing and lvs pass; drc finds 2 V1.S.2 markers in the top's region (375 of 1,872 windows) | top-route-11, `signoff` routing, drc, lvs |
| Flat setup SS / FF | 0 | -195.1 ps / +144.0 ps (top-route-10: -295.2 / -43.4) | top-route-11, `make check-flat-timing` |
| Flat hold SS / FF | 0 | +24.3 ps / +0.5 ps | top-route-11, `make check-flat-timing` |
| Flat clock skew, every flop and SRAM | 100 ps | 62.9 ps SS, 55.8 ps FF | top-route-11, `make check-flat-timing` |
| Clock insertion from `clk` | 595 ps | 606.5 ps SS (top-route-10: 599.7; top-route-8: 631.7), 466.0 ps FF | top-route-11, `make check-flat-timing` |
| Hold buffers | under 10% of cell area | 2.18% | top-route-11, `make check-hold` |
| SLVT share | at most 35% of cells | 24.77% | top-route-11, `make check-slvt` |
| Channels, bank utilization | at most 12 um, 53% | 9.97 to 10.02 um, 53.27% | top-route-11, `make check-partitions` |
| Scan | 68 chains | 68 chains shift; scan data changes no output and no flop or SRAM word in the functional mode | top-route-11, `make check-scan check-scan-func` |
| Outlines | frozen | 114.588 x 162.270 um, 1,039.716 x 173.270 um | both levels, `signoff` goals |

## Closed and open

Closed in this release:
- Hold at every corner, the top's input ports included: the flow repairs
  the data inputs' hold against an arrival 20 ps earlier than the budget,
  because its two-corner session picks another reference register than
  sign-off does.
- Setup at TT and FF, and flat setup at FF. At SS the endpoints that miss
  fell from 342 to 122: after global route the wire estimate takes the
  extracted RC of the M6 buses (0.22 fF/um against the platform's 0.176),
  repair aims at 15 ps of setup and 85% of the slew limit, and it splits
  every wire longer than 200 um, because the bank views carry no input
  slew limit.
- H-tree legs of about 125 um, each long leg with a repeater at its
  middle: the bank pins came about 25 ps earlier.
- One `make signoff` from an empty build folder, at commit 0ed5374: the
  bank equals bank-route-7 and the top equals top-route-10. Its checks
  found two faults of the target, fixed since in `Makefile`: the latency
  checks lacked each level's list of Liberty files and sign-off's SPEF.

Open (each stands in `signoff/pending`):
- Setup at SS, -136.7 ps on 122 endpoints, 71 of them inputs of banks 6
  and 7 up to 934 um from the top's region, and 9 slews over the limit.
  The repair stage on the routed database (`make crag_tpf-eco`, run
  eco-10 on top-route-10) took setup at SS from -0.200 ns to -57.2 ps, but
  its rerouted nets came closer to the 0.16 um clock trunk than the LEF
  allows (133 markers in sign-off's routing check), so the final stage
  does not read its result.
- Static drop 4.79% and 6.37% against 2%, third attempt: the M9 and M8
  mesh, at the deck's widest straps, carries the banks' current from the
  120 um bump grid; a denser bump grid is a question for the slice.
- DRC: 2 V1.S.2 markers in the top's region, which the detailed router
  does not model.
- Flat setup at SS (-195.1 ps) and clock insertion (606.5 ps against
  595 ps at SS).
- Four mutants of the bank's control set survive without a proof.
- The top's `--release` run was not made. The record in
  `runs/signoff.csv` is top-route-10's (from its `--record` run);
  top-route-11's cell area (5,031.8 um2) lies outside its tolerance.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA,
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, SBY with
Yices, Verilator, Icarus Verilog, KLayout with its Python module in
`$PYTHON_EXE`, and Python 3.11.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command that CI runs: `make ci` |
| `make signoff` | Both levels to GDS, full `signoff` runs and the project's checks |
| `make crag_bank-final`, `crag_bank-views` | Bank to GDS, and its LEF and Liberty views at SS, TT and FF |
| `make crag_tpf-route`, `crag_tpf-final` | Top through detailed route, then fill, final report and GDS |
| `make crag_tpf-eco` | Repair on the routed top's extracted wires, routing only the changed nets (trial stage) |
| `make checks`, `checks-cases` | The project's checks on the final databases, and each failing on its bad input |
| `make prove-mutants` | Equivalence proofs of the surviving mutants |
| `make crag_tpf-long-nets`, `crag_tpf-ir-segments` | Flow reports: long wires by layer, static drop by grid segment |
| `make handoff HANDOFF_RUN=...` | Hand-off views with a manifest, each read back |
| `make doc-pins` | Pin tables of the integration notes from the final DEFs |

One make at a time drives a level's flow (`CRAG_FLOW_LOCKED=1 flock
build/crag_bank.lock make crag_bank-final`).
