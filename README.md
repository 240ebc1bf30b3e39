# Kimball-TEX

Kimball-TEX is the palette texture sampler of an instrument-cluster GPU, built for ASAP7 at 1.1 GHz and AEC-Q100 Grade 2. It takes one 2x2 quad of palettized texels a cycle on a 704-bit bus, looks each texel up in one of 16 palettes of 256 entries, expands the entry to ARGB8888, filters each pixel bilinearly and returns four pixels of 10 bits per channel on a 160-bit bus, 12 cycles later. The top level `ktex_top` holds the palette store (four 256x128 macros) and four copies of the hardened partition `ktex_pixel`, each with eight 256x32 palette buffers.

![ktex_top after routing, the four partitions and the store pairs on the west edge](doc/img/ktex_top_routed.png)

**Status: not signed off. Release run R12 gives `SIGNOFF PASS` for the partition and passes every sign-off check of the top but the record, which was then renewed from its build; the top's clock routing and clock insertion delay stay open, and the top's skew is closed in trial X31, which release run R13 repeats.** Release run R12 (`make -j2 signoff` from a clean clone of 4ab0e75, untouched to its end, runs/r12_release.rst) gives `SIGNOFF PASS` for the partition `ktex_pixel` in both modes and `SIGNOFF FAIL` for the top `ktex_top` on the `record` check alone, because its cell area, setup slack and wire length came out better than R10's recorded figures by more than 2%. The top's record was renewed from R12's own build (`signoff run --record`, `SIGNOFF PASS ktex_top` with the record written), and runs/signoff.csv holds those figures from commit 2090c28. Flat timing, scan shift, the reset check, the layout targets, the IR sum, the partition's clock routing (0 of 2,863 trunk segments outside their cells) and clock transition at every tree pin of both levels at every corner and mode (top worst 57.4 ps at SS, none over 60 ps) pass in R12, as does the store macros' designed clock lead (60.1 to 64.9 ps against 60 within 6). Three checks of the clock targets and routing fail in R12, so `make signoff` exits 2. The top's clock-routing report keeps 1,579 of 4,283 segments outside their cells after three attempts at routing the top's trunks first (X18, X26, X27). The top's registers spread over 53.4 ps against 30 ps. The insertion delay is 423.2 ps against 350 ps, about 165 ps at the top and 258 ps inside the partition. Commit f51235e raises the top's early clock branches by swapping 35 of their clock cells from SLVT to the same-footprint LVT twin in the first ECO round. On R12's routed top (trial X31, runs/x31_top_skew_swap.rst) the skew came to 26.9 ps with the store lead at 59.3 to 61.9 ps, measured on the flow's extraction. Release run R13 of f51235e measures it on sign-off's. RTL freeze is declared at commit 3c657c2 (doc/plan.rst, "RTL freeze"). Every open item, with its figure and cause, is in [signoff/pending](signoff/pending).

## Targets and results

| target | limit | ktex_pixel | ktex_top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | FAIL on `record` only (PASS with the record renewed from R12) | R12 |
| setup slack at SS, sign-off extraction | >= 0 | +16.1 ps | +30.5 ps | R12 |
| hold slack at FF, sign-off extraction | >= 0 | +6.3 ps | +6.9 ps | R12 |
| setup slack after placement | >= -45 ps | +78.1 ps | +93.4 ps | R4 |
| max transition, data | 90 ps | no pin over | no pin over | R12 |
| clock transition at every tree pin, all corners and modes | 60 ps | 50.1 ps at SS | 57.4 ps at SS, none over at any corner or mode | R12, own check |
| clock skew among the balanced sinks of a level | 30 ps | 29.9 ps flat | 53.4 ps flat (X31: 26.9 ps) | R12, own check; X31 |
| store macros' designed clock lead | 60 ps within 6 ps | | 60.1 to 64.9 ps flat (X31: 59.3 to 61.9 ps) | R12, own check; X31 |
| insertion delay, top port to any register | 350 ps | | 423.2 ps flat | R12, own check; X19 |
| clock trunks on M5-M6 / M6-M7 | no exception | 0 of 2,863 segments | 1,579 of 4,283 segments (X27: trunk pass at 14, all on the store's delay chains, full route stalled) | R12, own check; X27 |
| cells | 40,000 / 24,000 | 31,771 routed, 28,230 synthesized | 14,261 routed, 6,659 synthesized | R12 |
| SLVT share | <= 28% | 2.1% | 5.7% | R12, own check |
| partition utilization | 54% | 53.7% | | R12, own check |
| die area (outline goal) | 12,615-12,845 / 80,855-82,360 um2 | 12,831 um2 | 82,101 um2 | R12 |
| plain channels at the top | <= 12 um | | 11.958 um | R12, own check |
| static IR drop | 1% partition, 2% top, 3% in all | 0.78% | 1.51% VDD, 1.77% VSS; 2.55% VSS with the partition | R12 |
| power at the workload (estimate) | | 53.3 mW | 255.89 mW with the partitions | R12 |
| DRC and LVS | clean | clean | clean | R12 |
| scan shift through every chain | pass | 4 chains pass | 20 chains pass | R12, own check |
| flat timing across the hierarchy | >= 0 | | setup +30.8 ps at SS, hold +4.4 ps at FF, both modes | R12, own check |
| latency | <= 13 cycles, equal for every quad | 12, spread 0 | | R12 bench |
| throughput | 1 quad a cycle | 1,000 quads per 1,000 cycles | | R12 bench |
| coverage of lines and branches | 90% | 100% | 100% | R12 |
| mutants caught, all modules / control | 85% / 70% | 96.7% / 95% | 100% / 100% | R12 |
| macros | 36 | 8 each | 4 + 4 x 8 | |

R12 is `make -j2 signoff` in a fresh clone of 4ab0e75, untouched from synthesis to the own checks. The other runs behind the figures are in [runs/index.rst](runs/index.rst). "Own check" marks the project's scripts in `checks/`, which cover what `signoff` does not measure. Figures on paths into the SRAMs rest on their typical-only timing views and are estimates. The layout pictures are R12's.

## Tools

The project needs the installed `signoff` command (the project's sign-off, configured in `signoff/`; only its SIGNOFF PASS counts as signed off), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Python 3 and Tcl.

## Test

```
.ci/run
```

It runs `make ci` in about 9 minutes: the reference model's own checks, `signoff run --only lock,design,bench` at both levels, mutants and coverage at both levels, the partition's flow through placement, `signoff run --early` on both levels (the top with views of the placed partition), and the floorplan and scan check on the placed partition.

`make signoff` rebuilds both levels to GDS, runs `signoff` on each and then the project's own checks (`make checks`), and fails unless both levels give SIGNOFF PASS and every own check passes. In R12, at eight threads a stage, the partition went from synthesis to its views in 55 minutes and its sign-off took 14; the top's route stage took 32 minutes, its ECO rounds 56, its sign-off 41 and the own checks 15, 3 hours 36 minutes in all. `make handoff` (also `make views`) collects the hand-off views of both levels under `build/handoff/<level>/` after `make signoff`: the routed database, GDS, LEF, Liberty at SS, TT and FF, the final netlist, SPEF at SS and FF from sign-off's extraction and at TT from the flow's own, the SDC of both modes with the automotive set-up that they source, and the level's clock-routing report. Each folder's `manifest.csv` gives every file's size, SHA-256, the stage that made it and the checkout's commit, and the top's also names the partition views that it was built on. The target builds nothing, and a missing or empty view, or a report or extraction older than its final database, fails it with the file named. The SDC of both levels source `/opt/signoff/sdc.tcl` from the installed `signoff` command, so a reader of the hand-off SDC needs that install. doc/integration.rst gives the chip team the outline, pins, clock, reset, port budgets, power, scan and what the views leave out.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | plain-write simulation models of the two macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and its checks (`make model`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis configuration, the automotive set-up generator and our own OpenROAD stages |
| `checks/` | the project's own checks beyond sign-off |
| `signoff/`, `designs/` | sign-off configuration and design descriptions for each level |
| `doc/` | the plan, the interface specification, the integration notes and the design review |
| `runs/` | the run table and run records |
| `tests/cases/` | test inputs written by the project: the model vectors, generated by `model/make_vectors.py` |
