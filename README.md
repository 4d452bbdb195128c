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

The routed top of run top-route-17b, 1,039.716 by 173.270 um: the top's
own logic at the west end, the eight banks in one row, and the top's M6
wires over the banks' upper part.

**Status: not signed off (ir open, as listed in `signoff/pending`).
Release 1.7 is this commit; its notes are `doc/release_notes.rst`.
Every project check passes on its layout.**
The bank constraints derate the SRAM setup and hold checks as they
derate the SRAM delays (100 and 75 ps at SS, 55 ps at TT and FF, where
the typical 50 ps was used before), and `make check-sram-derate` judges
them in CI. Under them both levels are closed again:

- Bank: run bank-route-9, the bank of `make signoff` at commit d6f27d8
  with the swap stage of commit 0c62eca run on its routed database by
  `make crag_bank-final`, ends SIGNOFF PASS with 29 checks, also with
  `--release` (setup +16.6 ps at SS, hold +6.6 ps at FF).
- Top: run top-route-17b ends SIGNOFF OPEN with 29 checks passed and ir
  open (setup +8.3 ps at SS, hold +7.4 ps at FF, drop 4.82% and 6.41%
  against 2%). It is the layout of top-route-17 (built from synthesis
  with `make crag_tpf-cts` and `make crag_tpf-final` at commit 523571d
  on bank-route-9's views) with its flat reference, swap and final
  stages run again by `make crag_tpf-final` at commit bc81ec5; no wire
  or cell place changed. Its hand-off views (`make handoff
  HANDOFF_RUN=top-route-17b`) carry the corrected clock driver note.
- Flat timing of top-route-17b passes: setup +5.6 ps at SS and
  +203.9 ps at FF, hold +28.5 and +7.0 ps. The swap stage judges port
  paths at flat timing's reference register as well as sign-off's;
  top-route-17, judged at sign-off's alone, missed flat setup at SS by
  1.1 ps on `reg_addr[10]` to `u_regs/flush_select[4]`.

The repair stage routes in sessions of its own, so that a DRT-1231
starts a new session on the written database instead of routing the
whole top again (run top-route-16c), and the swap stage judges port
paths at the reference registers of sign-off and flat timing and keeps
hold. The runs are listed in `runs/runs.csv` and described in
`runs/top_route_17b.rst`, `runs/top_route_17.rst`,
`runs/top_route_16.rst` and `runs/top_route_15.rst`. No ECO script or
patch stands outside the flow: every repair is a stage of `make
signoff`.

## Targets and results

Each figure names the run that made it. Figures on SRAM paths rest on
typical-only SRAM views with a corner derate and are estimates. The
top's figures are top-route-17b's, under the derated SRAM checks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Misses observed, prefetches issued per kcycle | at least 1000 each | 1000 and 1000 | bench `test=workload`, top-route-17b sign-off |
| Miss to first prefetch | at most 12 cycles | 11 cycles | bench `test=latency`, top-route-17b sign-off |
| Mutants caught, bank | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20; the two survivors of each draw and the top's one (issue tag bit 6) proved unobservable by `make prove-mutants`, which sign-off's own proof leaves undecided | bank sign-off `--only bench,mutants` at commit b2ce9d7 |
| Bank setup at SS and hold | 0 | +16.6 ps setup, +6.6 ps hold (FF), with the SRAM checks derated | bank-route-9, `signoff` (also `--release`) |
| Bank static drop | 1% | 0.61% VDD, 0.72% VSS | bank-route-9, `signoff` ir |
| Bank clock tree, SS | budget 165 to 195 ps | 114.6 to 190.9 ps early to late, mean 168.1 ps, at an 80 ps transition at the clock pin (183.9 to 195.6 ps late over 10 to 160 ps); clock-pin slew 43.5 ps | bank-route-9, `make check-latency-bank`, `signoff` clocks |
| Bank cells (planned 30,000) | ceiling 48,000 | 29,700 synthesized, 30,289 placed; hold buffers 4.37% of cell area, SLVT 24.66%, utilization 53.98% | bank-route-9, `make check-hold-bank check-slvt-bank check-partitions-bank` |
| Top setup at SS | 0 | +8.3 ps, `u_bank7/cfg_rdata[8]` to `u_regs/bank_read_q[8]` (top-route-16c: -8.3 ps on 14 register-port endpoints) | top-route-17b, `signoff` slack |
| Top setup at TT and FF | 0 | +150.6 ps, +213.2 ps | top-route-17b, `signoff` slack |
| Top hold | 0 | both modes pass at every corner, +7.4 ps at FF, +28.5 ps at SS | top-route-17b, `signoff` slack |
| Slew | 320 ps | pass, worst 300.1 ps at SS and 306.2 ps at FF | top-route-17b, `signoff` electrical |
| Port registers within 50 ps, clock-pin slew | `signoff` clocks | pass, port registers within 18.3 ps of their mean (505.6 ps at SS); clock-pin slew 54.2 ps at TT against 60 ps | top-route-17b, `signoff` clocks |
| Top static drop | 2% | **miss**: 4.82% on VDD, 6.41% on VSS, at the banks | top-route-17b, `signoff` ir |
| Router violations, DRC, LVS | none | 0 router violations after the repair stage (top-route-17); routing, drc (375 of 1,872 windows) and lvs pass | top-route-17b, `signoff` routing, drc, lvs |
| Flat setup SS / FF | 0 | +5.6 ps, `u_bank7/u_counters/read_data[8]` to `u_regs/bank_read_q[8]` / +203.9 ps (top-route-17: -1.1 ps at SS on `reg_addr[10]` to `u_regs/flush_select[4]`) | top-route-17b, `make check-flat-timing` |
| Flat hold SS / FF | 0 | +28.5 ps / +7.0 ps | top-route-17b, `make check-flat-timing` |
| Flat top port paths from the top's registers | 0 | setup +24.7 ps SS, +215.4 ps FF; hold +91.0 ps SS, +26.8 ps FF | top-route-17b, `make check-flat-timing` at commit 946ef57 |
| Flat clock skew, every flop and SRAM | 100 ps | 57.7 ps SS, 57.0 ps FF | top-route-17b, `make check-flat-timing` |
| Clock insertion from `clk` | 595 ps | 583.5 ps SS, 448.4 ps FF; `make check-latency` reads 583.3 ps SS | top-route-17b, `make check-flat-timing`, `make check-latency` |
| Bank clock pins within | 15 ps | 5.0 ps SS (387.0 to 392.0 ps), 5.3 ps FF | top-route-17b, `make check-pin-spread` |
| Hold buffers | under 10% of cell area | 4.30% | top-route-17b, `make check-hold` |
| SLVT share | at most 35% of cells | 24.97% | top-route-17b, `make check-slvt` |
| Channels, bank utilization | at most 12 um, 53% | 9.97 to 10.02 um, 53.98% | top-route-17b, `make check-partitions` |
| Scan | 68 chains | 68 chains shift; scan data changes no output and no flop or SRAM word in the functional mode | top-route-17b, `make check-scan check-scan-func` |
| Outlines | frozen | 114.588 x 162.270 um, 1,039.716 x 173.270 um | both levels, `signoff` goals |

## Closed and open

Closed:
- SRAM checks: the bank constraints derate the SRAM setup and hold
  checks by the kit's own flop ratios (2.0 and 1.5 at SS, 1.1 at TT and
  FF), sign-off and flat timing read them alike, flat timing states the
  SRAM setup and hold that it used (`sram_check`), and
  `make check-sram-derate` judges the constraints at SS, TT and FF in CI
  and fails on constraints without the check derate
  (`check-sram-derate-case`).
- Bank under the derated checks (bank-route-9): SIGNOFF PASS, also with
  `--release`. Its tree leaves drive at most 30 registers (bank-route-8
  had 62.8 ps of clock-pin slew at TT on a leaf of 35), its hold margin
  is 18 ps (bank-route-8 read 3.8 ps at FF), and a swap stage after the
  detailed route moves the data cells of register paths left short to
  SLVT without touching a wire (92 cells; sign-off had read -5.6 ps at SS
  before it, +16.6 ps after).
- Top under the derated SRAM checks (top-route-17b): sign-off passes
  every check but ir, which stays open in `signoff/pending` as before;
  setup +8.3 ps at SS, hold +7.4 ps at FF; every project check passes,
  flat setup at SS with +5.6 ps.
- Flat timing's port budgets: flat timing loads the registers of both
  levels, so its budgets count from the register nearest their mean
  (519.1 ps at SS, 391.8 ps at FF), 13.5 and 11.5 ps after the top's own
  register mean that sign-off counts from. A stage before the swap
  measures that register on the repaired top and the bank's final
  netlist and extraction (`flow/crag_tpf/flat_reference.tcl`), and the
  swap stage judges each port path at the worse of the two references
  (`flow/crag_tpf/port_offsets.tcl`). In top-route-17b it swapped 15
  cells more than in top-route-17, and flat setup at SS went from
  -1.1 ps to +5.6 ps (run record top-route-17b). Flat timing itself
  reads every top port path from both references: its `port_budgets`
  verdict times them again from the top register nearest the top's
  mean, where output setup and input hold are least (top-route-17b at
  commit 946ef57: setup +24.7 ps at SS, hold +26.8 ps at FF), and
  `make check-flat-timing-port-case` shows it failing on an output
  budget that the path meets only from the later reference.
- Hand-off SDC: the top's clock pin note asks for a driver of at least
  the strength of BUFx8_ASAP7_75t_SL (`flow/handoff/sdc.tcl`), and the
  hand-off views of top-route-17b carry it.
- Port budgets: the top's swap stage judges port paths at the slack
  that sign-off reads, from the register that sign-off's one-corner
  sessions count from (`flow/crag_tpf/port_offsets.tcl`); in
  top-route-16c, without it, sign-off read 14 register-port endpoints
  at up to -8.3 ps where the stage had read +5.2 ps.
- Specification and interface: the throttle bit's timing, the THRESHOLD
  range, the flush and sweep rules and the bank counter reads are stated
  as the RTL has them.
- Setup at SS: the register read return is registered on its own
  (`u_regs/bank_read_q`, acknowledge in n+5), reviewed case by case
  (design review, section 6) and laid out in top-route-13; in eco-13a it
  has +18.7 ps at SS, and the new short path to `reg_rdata_q` +31.0 ps of
  hold at FF. The bench resets a bank counter read in every cycle of it.
- Slew: a buffer or inverter that still misses the slew limit at its
  largest size and flavour gets a twin on half of its loads in the repair
  stage (eco-13a, top-route-14 and eco-15: `u_regs/net8936` and
  `u_map/net9761`).
- DRC: the repair stage lists every router V1 cut within 23 nm, corner to
  corner, of a cell's own V1 (V1.S.2, which the technology LEF leaves
  out), blocks it for its route, routes the net again and stops if one
  is left. The listing finds exactly the sign-off markers of eco-12d and
  top-route-13, and none after the stage.
- A swap stage after the repair moves cells of the paths that the
  repair's own route leaves short to SLVT without touching a wire
  (eco-15: 5 cells, -15.1 to +5.2 ps with the flow's margins).
- The repair stage routes the nets beside its new and resized cells as
  well, since a new neighbour can take a pin's access point (DRT-1231),
  and keeps 40 ps of setup margin at the bank inputs; every bank port
  passes in flat timing (eco-15).
- DRT-1231 in the repair stage's route: the route runs in sessions of
  its own, and after the error a new session on the written database
  routes the named pins' nets from scratch (`flow/crag_tpf/eco_route.tcl`).
  In top-route-16c the first session stopped on
  `g_entry[1].addr_q[35]/SI` and the second routed to 0 violations in
  six passes (3,140 after the first), where the restart in one session
  had routed the whole top again and left 102.
- The top's swap stage keeps hold: a swap that leaves the worst hold
  through its cell under the repair stage's 8 ps margin is undone (in
  top-route-16c, 10 of 69; before, the stage's swaps took hold at FF to
  -8.0 ps and it stopped).
- `make signoff` from a clean checkout at one commit (top-route-15, at
  6ed6360) builds both levels from synthesis through every stage and
  reproduces eco-15's layout exactly; `make handoff HANDOFF_RUN=eco-15`
  wrote every view from eco-15's final databases and read each one back.
- `make check-latency` tables the bank's insertion over the transition
  at its clock pin, with no driving cell, and reads what flat timing
  reads.
- Bank clock pins: the route's coupling beside the tree's M6 wires left
  them 21.0 ps apart at SS in top-route-14. The repair stage now times
  every choice of SLVT, LVT and RVT for the H-tree's quarter and half
  buffers (one layout for the three, so no wire changes) and keeps the
  smallest spread that makes neither the latest pin nor the top's tap
  later than allowed (`flow/crag_tpf/clock_balance.tcl`). In eco-15 two
  buffers became LVT, and the pins lie within 5.0 ps at SS and 13.9 ps
  at FF. `make check-pin-spread` judges the spread at SS and FF against
  15 ps on sign-off's SPEFs (it fails on top-route-14 at 21.0 and
  19.3 ps), and `make check-pin-spread-case` shows it failing with one
  quarter buffer as a BUFx2 (run record eco-15).

Open:
- The design review's rows on timing, insertion, skew, pin spread and
  the trunk cite top-route-17b; rows R10, C7 and C9 and the register
  read return's cite the runs in which they were last checked
  (bank-place-5 and 6, top-route-8, top-route-13), which were not
  repeated on top-route-17b.
- Rebuilding the top's placement at commit 9f9a451 gave a global
  placement other than top-route-16's; the cause was not found, and
  top-route-16's databases no longer exist to compare. At commit b26801b
  the top's synthesis, floorplan and global placement, run again with
  the flow's own steps in scratch folders (one of them with no processed
  libraries), gave databases byte-equal to top-route-17's, from
  `1_synth.odb` to `3_3_place_gp.odb`: those steps repeat exactly from
  the same inputs. A clean `make signoff` has not been run for
  top-route-17b's layout (top-route-15 reproduced eco-15's exactly).
- The swap stage's hold searches take 10 to 18 minutes a round on the
  top (top-route-17 and top-route-17b).

Open (in `signoff/pending`):
- Static drop 4.82% and 6.41% against 2% in top-route-17b (4.80% and
  6.38% in eco-15, the run that the row names), after three attempts. Sign-off
  feeds each bank's 70.6 mA at the mid-line of its M5 straps, 60 um from
  both rows of the assumed 120 um bump grid. The vertical metal on that
  path, M9 (a third of the layer for each rail, at the deck's widest
  straps) and the bank's own M5 straps, alone drops 2.4%. M7 straps over
  the banks, in a what-if on the routed top with sign-off's ir check,
  gave 4.21% and 5.74% at a quarter of the layer's tracks, and about
  2.1% and 3.1% would remain with unlimited vertical metal. The 2% share
  therefore needs a change to the bump grid, a question for the slice
  (run record eco-15, section 4).

Also open, without a failing limit: top-route-17b's FF hold of +7.4 ps,
on scan paths between landing-buffer flops, and flat FF hold of
+7.0 ps, at the index SRAMs' address inputs in the banks, are the
smallest margins. A second drc draw (`signoff run --only drc --seed 1`
at commit 3071127) passed on top-route-17b's GDS. Not run on
top-route-17b: `signoff run --release` (it would fail on ir alone). The top's mutant draw passes (29 of 30, control 19 of 20), and
mutant 105 (a sweep step that ignores its issue count in one bank)
survives: its only effect at the ports is a one-cycle delay of
prefetches near the end of a flush, which the specification allows, so
no test or output-equivalence proof can retire it.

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
| `make crag_tpf-route`, `crag_tpf-final` | Top through detailed route, then the route fix of the nets left with violations, the repair on the routed database, the flat reference and the threshold swaps after it, final report and GDS |
| `make crag_tpf-eco` | The repair on the routed top's extracted wires alone, routing only the changed nets |
| `make checks`, `checks-cases` | The project's checks on the final databases, and each failing on its bad input |
| `make prove-mutants` | Equivalence proofs of the surviving mutants |
| `make crag_tpf-long-nets`, `crag_tpf-ir-segments` | Flow reports: long wires by layer, static drop by grid segment |
| `make handoff HANDOFF_RUN=...` | Hand-off views with a manifest, each read back |
| `make doc-pins` | Pin tables of the integration notes from the final DEFs |

CI passed in 1,312 s on a clean clone of f3050c0, whose flow, constraints and checks this commit keeps; the commits after it change documents only (README, release notes, run record, design review).

One make at a time drives a level's flow (`CRAG_FLOW_LOCKED=1 flock
build/crag_bank.lock make crag_bank-final`).
