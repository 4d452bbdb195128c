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

The routed top of run top-route-12, 1,039.716 by 173.270 um: the top's own
logic at the west end, the eight banks in one row, and the top's M6 wires
over the banks' upper part.

**Status: release 1.2, not signed off.** The bank is signed off (run
bank-route-7, SIGNOFF PASS, also with `--release`). The top's figures come
from run top-route-12, the flow of commit 8125576 run from placement:
routed to GDS without a router violation after the route fix stage, it
passes setup at TT and FF, hold in the functional mode at every corner,
clocks, routing, lvs and levels. Setup at SS (-57.7 ps on 28 endpoints), slew (1 pin),
hold in the shift mode at FF (-1.2 ps), static drop and drc stay
open, and the project's flat timing leaves setup at SS open (-97.3 ps),
each in `signoff/pending` with its figure. The repair stage on the
routed database (`make crag_tpf-eco`) now holds the clock trunk at its
drawn width and passes sign-off's routing check on top-route-10 (run
eco-10b), but no run of the present flow has been through it, and the
final stage reads the routed top. The release notes are
`doc/release_notes.rst`; the runs are listed in `runs/runs.csv`, those of
this release in `runs/top_route_12.rst`.

## Targets and results

Each figure names the run that made it. Figures on SRAM paths rest on
typical-only SRAM views with a corner derate and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Misses observed, prefetches issued per kcycle | at least 1000 each | 1000 and 1000 | bench `test=workload`, top-route-12 sign-off |
| Miss to first prefetch | at most 12 cycles | 11 cycles | bench `test=latency`, top-route-12 sign-off |
| Mutants caught, bank | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20; the two survivors of each draw and the top's one (issue tag bit 6) proved unobservable by `make prove-mutants`, which sign-off's own proof leaves undecided | bank sign-off `--only bench,mutants` at commit b2ce9d7 |
| Bank setup at SS and hold | 0 | +3.1 ps setup, +7.5 ps hold (FF) | bank-route-7, `signoff` |
| Bank static drop | 1% | 0.60% | bank-route-7, `signoff` ir |
| Bank clock tree, SS | budget 165 to 195 ps | 139.4 to 204.3 ps early to late, mean 182.2 ps | bank-route-7, `make check-latency-bank` |
| Bank cells (planned 30,000) | ceiling 48,000 | 29,700 synthesized | bank-route-7 |
| Top setup at SS | 0 | -57.7 ps on 28 endpoints, 27 of them into banks 6 and 7 (top-route-11: -136.7 ps on 122; top-route-8: -0.211 ns on 342) | top-route-12, `signoff` slack |
| Top setup at TT and FF | 0 | pass, +114.1 ps at TT (top-route-11: +69.8 ps) | top-route-12, `signoff` slack |
| Top hold | 0 | functional mode passes at every corner, +2.7 ps at FF; shift mode -1.2 ps at FF, from `scan_in[1]` (top-route-11: +0.5 ps in both) | top-route-12, `signoff` slack |
| Slew | 320 ps | 1 pin over at SS, wire15288/A at 0.330 ns (top-route-11: 9; top-route-8: 152) | top-route-12, `signoff` electrical |
| Port registers within 50 ps, clock-pin slew | `signoff` clocks | pass | top-route-12, `signoff` clocks |
| Top static drop | 2% | 4.80% on VDD, 6.37% on VSS, at the banks | top-route-12, `signoff` ir |
| Router violations, DRC, LVS | none | 0 router violations after the route fix stage; routing and lvs pass; drc finds 1 V1.S.2 marker in the top's region (375 of 1,872 windows) | top-route-12, `signoff` routing, drc, lvs |
| Flat setup SS / FF | 0 | -97.3 ps / +179.8 ps (top-route-11: -195.1 / +144.0) | top-route-12, `make check-flat-timing` |
| Flat hold SS / FF | 0 | +25.3 ps / +4.3 ps | top-route-12, `make check-flat-timing` |
| Flat clock skew, every flop and SRAM | 100 ps | 51.4 ps SS, 50.4 ps FF | top-route-12, `make check-flat-timing` |
| Clock insertion from `clk` | 595 ps | 575.3 ps SS (top-route-11: 606.5), 440.9 ps FF | top-route-12, `make check-flat-timing` |
| Hold buffers | under 10% of cell area | 2.00% | top-route-12, `make check-hold` |
| SLVT share | at most 35% of cells | 25.55% | top-route-12, `make check-slvt` |
| Channels, bank utilization | at most 12 um, 53% | 9.97 to 10.02 um, 53.27% | top-route-12, `make check-partitions` |
| Scan | 68 chains | 68 chains shift; scan data changes no output and no flop or SRAM word in the functional mode | top-route-12, `make check-scan check-scan-func` |
| Outlines | frozen | 114.588 x 162.270 um, 1,039.716 x 173.270 um | both levels, `signoff` goals |

## Closed and open

Closed in this release:
- Clock insertion: every register and SRAM within 575.3 ps at SS and
  440.9 ps at FF (limit 595 ps), skew 51.4 ps. The top's registers hang
  from two taps, each at the centre of half of the region's branches,
  with gates of up to 24 and leaves of up to 30 registers; one tap over
  the region's 162 um height had spread them from 510 to 606 ps.
- The register port and feedback inputs: with the top's registers within
  21 ps of their mean clock, the input paths need fewer hold buffers and
  meet setup.
- Hold at every corner in the functional mode, and setup at TT and FF.
- Routing: a route fix stage routes again the nets that the detailed
  router leaves with violations (15 on three nets in top-route-12, a
  short among them), and leaves none.
- The repair stage on the routed database holds the clock trunk at its
  drawn width while it routes; rerun on top-route-10 (eco-10b) it passes
  sign-off's routing check (eco-10: 133 spacing markers).
- Mutants: 103 and 108 of the bank's control draw are killed by a filter
  test of every entry and write position, and 91 and 100 are proved
  unobservable (`make prove-mutants`).
- CI in two lanes: 951 s on a clean clone of db359fc, and 1,165 s on
  8125576 beside two sign-off runs (1,367 s before).

Open (each stands in `signoff/pending`):
- Setup at SS, -57.7 ps on 28 endpoints, 27 of them flights into banks 6
  and 7 up to 934 um from the top's region, and one slew over the limit.
  The long wires carry x12 or larger repeaters, but several of repair's
  RVT and LVT ones take 100 to 129 ps a stage. The repair stage on the
  routed database has not been run on this top.
- Hold in the shift mode at FF, -1.2 ps from `scan_in[1]`: the flow
  repairs the scan inputs' hold without the 20 ps that it keeps for the
  data inputs.
- Static drop 4.80% and 6.37% against 2%, third attempt: the M9 and M8
  mesh, at the deck's widest straps, carries the banks' current from the
  120 um bump grid; a denser bump grid is a question for the slice.
- DRC: 1 V1.S.2 marker in the top's region at (43.80, 84.61) um, a rule
  that the detailed router does not model.
- Flat setup at SS, -97.3 ps at the outputs of banks 5 to 7 and the
  inputs of bank 7.
- The top's `--release` run on top-route-12 ends SIGNOFF FAIL on the
  four open checks above (slack, electrical, ir, drc); 26 checks pass.
  The record in `runs/signoff.csv` is top-route-12's, from its `--record`
  run, and the full sign-off run's record check passes against it.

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
| `make crag_tpf-route`, `crag_tpf-final` | Top through detailed route, then the route fix of the nets left with violations, final report and GDS |
| `make crag_tpf-eco` | Repair on the routed top's extracted wires, routing only the changed nets (trial stage) |
| `make checks`, `checks-cases` | The project's checks on the final databases, and each failing on its bad input |
| `make prove-mutants` | Equivalence proofs of the surviving mutants |
| `make crag_tpf-long-nets`, `crag_tpf-ir-segments` | Flow reports: long wires by layer, static drop by grid segment |
| `make handoff HANDOFF_RUN=...` | Hand-off views with a manifest, each read back |
| `make doc-pins` | Pin tables of the integration notes from the final DEFs |

One make at a time drives a level's flow (`CRAG_FLOW_LOCKED=1 flock
build/crag_bank.lock make crag_bank-final`).
