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

The routed top of run eco-12d, 1,039.716 by 173.270 um: the top's own
logic at the west end, the eight banks in one row, and the top's M6 wires
over the banks' upper part.

**Status: release 1.3 (commit 034bf1e), not signed off.** At this later
commit the RTL adds a register stage on the register read return, so a
bank counter read is acknowledged in cycle n+5 (it was n+4). It passes
the bench and the four-state reset check and was reviewed case by case
(design review, section 6), but it has not been laid out: every layout
and sign-off figure below is of release 1.3's RTL, and the next top run
from synthesis lays out the new one. The changed RTL also changed the
top's mutant draw: three new checks of the top bench (filter gaps in
every bank, a training burst in every bank, rowless hits of every way
during QUOTA writes) kill four of its new survivors, and the control
draw passes at 19 of 20. Mutant 105 (a sweep step that ignores its
issue count in one bank) survives: its only effect at the ports is a
one-cycle delay of prefetches near the end of a flush, which the
specification allows, so no test or output-equivalence proof can retire
it. The bank is signed off (run
bank-route-7, SIGNOFF PASS, also with `--release`). The top's figures
come from run eco-12d: top-route-12's routed database (placement, tree
and route of the flow of commit 8125576) taken through the repair stage
on the routed database of commit a2dade6, which the final stage now
runs. The bank's Liberty views are now timed on its final SPEF; those of
earlier releases timed the bank without its wires and read its outputs
about 85 ps early at the top. With the corrected views sign-off passes
hold in both modes at every corner, slew, clocks, routing, lvs and
levels; setup at SS stays open on the register read return from banks 5
to 7 (-58.2 ps on 10 endpoints), with static drop and one DRC marker,
each in `signoff/pending` with its figure. The project's flat timing
reads setup at SS of -57.7 ps on the same read return and -2.7 ps into
the inputs of bank 7, with hold, skew and insertion passing. The release
notes are `doc/release_notes.rst`; the runs are listed in
`runs/runs.csv`, those of this release in `runs/top_eco_12.rst`.

## Targets and results

Each figure names the run that made it. Figures on SRAM paths rest on
typical-only SRAM views with a corner derate and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Misses observed, prefetches issued per kcycle | at least 1000 each | 1000 and 1000 | bench `test=workload`, eco-12d sign-off |
| Miss to first prefetch | at most 12 cycles | 11 cycles | bench `test=latency`, eco-12d sign-off |
| Mutants caught, bank | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20; the two survivors of each draw and the top's one (issue tag bit 6) proved unobservable by `make prove-mutants`, which sign-off's own proof leaves undecided | bank sign-off `--only bench,mutants` at commit b2ce9d7 |
| Bank setup at SS and hold | 0 | +3.1 ps setup, +7.5 ps hold (FF) | bank-route-7, `signoff` |
| Bank static drop | 1% | 0.60% | bank-route-7, `signoff` ir |
| Bank clock tree, SS | budget 165 to 195 ps | 121.6 to 183.4 ps early to late, mean 161.5 ps, at an 80 ps transition at the clock pin (176.5 to 188.3 ps late over 10 to 160 ps) | bank-route-7, `make check-latency-bank` |
| Bank cells (planned 30,000) | ceiling 48,000 | 29,700 synthesized | bank-route-7 |
| Top setup at SS | 0 | -58.2 ps on 10 endpoints, all the register read return from `cfg_rdata` of banks 5 to 7 into `u_regs/reg_rdata_q` (top-route-12: -99.0 ps on 29 with the corrected views, -57.7 ps with the former ones) | eco-12d, `signoff` slack |
| Top setup at TT and FF | 0 | pass | eco-12d, `signoff` slack |
| Top hold | 0 | both modes pass at every corner, +7.3 ps at FF (top-route-12: -1.2 ps in the shift mode) | eco-12d, `signoff` slack |
| Slew | 320 ps | pass (top-route-12: 1 pin over; top-route-8: 152) | eco-12d, `signoff` electrical |
| Port registers within 50 ps, clock-pin slew | `signoff` clocks | pass | eco-12d, `signoff` clocks |
| Top static drop | 2% | 4.80% on VDD, 6.38% on VSS, at the banks | eco-12d, `signoff` ir |
| Router violations, DRC, LVS | none | 0 router violations after the repair stage; routing and lvs pass; drc finds 1 V1.S.2 marker in the top's region (375 of 1,872 windows) | eco-12d, `signoff` routing, drc, lvs |
| Flat setup SS / FF | 0 | -57.7 ps / +189.3 ps (top-route-12: -97.3 / +179.8) | eco-12d, `make check-flat-timing` |
| Flat hold SS / FF | 0 | +25.3 ps / +7.3 ps | eco-12d, `make check-flat-timing` |
| Flat clock skew, every flop and SRAM | 100 ps | 51.6 ps SS, 50.6 ps FF | eco-12d, `make check-flat-timing` |
| Clock insertion from `clk` | 595 ps | 575.4 ps SS, 441.0 ps FF; `make check-latency` also reads 575.4 ps SS | eco-12d, `make check-flat-timing`, `make check-latency` |
| Hold buffers | under 10% of cell area | 2.02% | eco-12d, `make check-hold` |
| SLVT share | at most 35% of cells | 25.56% | eco-12d, `make check-slvt` |
| Channels, bank utilization | at most 12 um, 53% | 9.97 to 10.02 um, 53.27% | eco-12d, `make check-partitions` |
| Scan | 68 chains | 68 chains shift; scan data changes no output and no flop or SRAM word in the functional mode | eco-12d, `make check-scan check-scan-func` |
| Outlines | frozen | 114.588 x 162.270 um, 1,039.716 x 173.270 um | both levels, `signoff` goals |

## Closed and open

Closed in this release:
- The repair stage on the routed database is a stage of `make
  crag_tpf-final` and `make signoff`: it reads the route fix's result,
  repairs on the extracted wires with only new and resized cells moving,
  routes the changed nets with the clock trunk held, routes again what
  the router leaves and the nets at sign-off's listed layout markers,
  restarts after DRT-1231, and stops when the result times worse. On
  top-route-12 it changed 363 nets and the router left none.
- The bank's views: written from the bank's final SPEF. Written before
  from a session whose timer did not use its own extraction, they read
  the clock to `cfg_rdata[4]` at 177 ps where the bank times 270 ps.
- Setup into the banks in sign-off: the repair kept 30 ps more setup
  margin at the bank inputs than the view's scalar arcs ask for (flat
  timing: within 2.7 ps, see below); from this commit on it keeps 40 ps.
- Hold in the shift mode: the scan inputs carry the flow's 20 ps of
  input hold margin.
- Slew: a slew driver at its flavour's largest size goes to SLVT.
- Clock insertion in `make check-latency`: the bank's run tables its
  registers' arrivals over the transition at its clock pin, with no
  driving cell, and the top adds the row at each bank pin's own
  transition. It read 595.9 ps with the bank timed behind the budget's
  BUFx4, whose delay the top's pin arrival already held; on eco-12d's
  databases it now reads 575.4 ps, as flat timing does.

Open (each stands in `signoff/pending`):
- Setup at SS on the register read return, -58.2 ps on 10 endpoints:
  one cycle from the bank's read register (about 270 ps to the pin),
  up to 970 um of repeated M6 and the eight-way OR into
  `u_regs/reg_rdata_q`. Every repeater is SLVT and the loaded bank
  outputs are buffered at the pin. The register stage on the read return
  is in the RTL at this commit and not yet laid out.
- Static drop 4.80% and 6.38% against 2%, third attempt: the M9 and M8
  mesh, at the deck's widest straps, carries the banks' current from the
  120 um bump grid; a denser bump grid is a question for the slice.
- Flat setup at SS, -57.7 ps on the read return and -2.7 ps into the
  inputs of bank 7: the repair's 30 ps of extra setup margin at the bank
  inputs left bank 7's 2.7 ps short of the flat figure.
- DRC: 1 V1.S.2 marker at (43.80, 84.61) um, between the router's cut at
  the CLK pin of a clock gate and a cut of the cell's own obstruction.
  Routing the net again put the cut back at the same access point.
- The top's `--release` run on eco-12d ends SIGNOFF FAIL on the three
  open checks above (slack, ir, drc); 27 checks pass, the record among
  them. The full sign-off run, with `--record`, ends SIGNOFF OPEN (26
  pass), and `runs/signoff.csv` holds its figures.
- A `make signoff` from a clean checkout has not been run at this
  release's commit; the figures above come from run eco-12d as described.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA,
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, SBY with
Yices, Verilator, Icarus Verilog, KLayout with its Python module in
`$PYTHON_EXE`, and Python 3.11.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command that CI runs: `make ci`, in two lanes of up to four cores |
| `make signoff` | Both levels to GDS, full `signoff` runs and the project's checks |
| `make crag_bank-final`, `crag_bank-views` | Bank to GDS, and its LEF and Liberty views at SS, TT and FF |
| `make crag_tpf-route`, `crag_tpf-final` | Top through detailed route, then the route fix of the nets left with violations, the repair on the routed database, final report and GDS |
| `make crag_tpf-eco` | The repair on the routed top's extracted wires alone, routing only the changed nets |
| `make checks`, `checks-cases` | The project's checks on the final databases, and each failing on its bad input |
| `make prove-mutants` | Equivalence proofs of the surviving mutants |
| `make crag_tpf-long-nets`, `crag_tpf-ir-segments` | Flow reports: long wires by layer, static drop by grid segment |
| `make handoff HANDOFF_RUN=...` | Hand-off views with a manifest, each read back |
| `make doc-pins` | Pin tables of the integration notes from the final DEFs |

CI passed in 1,225 s on a clean clone of a2dade6, beside two sign-off
runs (951 s alone on db359fc).

One make at a time drives a level's flow (`CRAG_FLOW_LOCKED=1 flock
build/crag_bank.lock make crag_bank-final`).
