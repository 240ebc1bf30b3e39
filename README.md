# Kimball-TEX

Kimball-TEX is the palette texture sampler of an instrument-cluster GPU, built for ASAP7 at 1.1 GHz and AEC-Q100 Grade 2. It takes one 2x2 quad of palettized texels a cycle on a 704-bit bus, looks each texel up in one of 16 palettes of 256 entries, expands the entry to ARGB8888, filters each pixel bilinearly and returns four pixels of 10 bits per channel on a 160-bit bus, 12 cycles later. The top level `ktex_top` holds the palette store (four 256x128 macros) and four copies of the hardened partition `ktex_pixel`, each with eight 256x32 palette buffers.

![ktex_top after routing, the four partitions and the store pairs on the west edge](doc/img/ktex_top_routed.png)

**Status: release 1.0 (commit f51235e, release run R13). Both levels give `SIGNOFF PASS`, but the design is not signed off, because the top's clock routing and the clock insertion delay stay open.** Release run R13 (`make -j2 signoff` from a clean clone of f51235e, untouched to its end, runs/r13_release.rst) gives `SIGNOFF PASS` for the partition `ktex_pixel` and the top `ktex_top` in both modes, against the record renewed from release run R12. Flat timing, scan shift, the reset check, the layout targets, the IR sum, clock transition at every tree pin of both levels at every corner and mode (top worst 57.4 ps at SS, none over 60 ps), the partition's clock routing (0 of 2,863 trunk segments outside their cells), the skew of every level (top 26.9 ps, partitions 29.9 ps) and the store macros' designed clock lead (59.3 to 61.9 ps against 60 within 6) pass in R13. The top's skew passes since f51235e, whose first ECO round swaps 35 early-branch clock cells from SLVT to their same-footprint LVT twins (trial X31, runs/x31_top_skew_swap.rst; R12: 53.4 ps). Two own checks fail, so `make signoff` exits 2. The top's clock-routing report keeps 1,556 of 4,270 segments outside their cells after four attempts at routing the top's trunks first (X18, X26, X27, X33). The insertion delay is 423.2 ps against 350 ps, about 165 ps at the top and 258 ps inside the partition, after one attempt at the partition's levels (X19). Both stay in [signoff/pending](signoff/pending) with their figures and causes. After f51235e the build writes its layout pictures under `build/img` instead of `doc/img` (21bbe75), and the other commits change documents, run records, comments and the rows of signoff/pending. Release run R14 (`make -j2 signoff` in a clean clone of 831dc7e, runs/r14_release.rst) gave R13's results exactly, with the same final DEF and netlist, sign-off figures and own-check lines, and its hand-off manifests name 831dc7e without a `-dirty` mark. RTL freeze is declared at commit 3c657c2 (doc/plan.rst, "RTL freeze").

## Targets and results

| target | limit | ktex_pixel | ktex_top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | R13 |
| setup slack at SS, sign-off extraction | >= 0 | +16.1 ps | +14.7 ps | R13 |
| hold slack at FF, sign-off extraction | >= 0 | +6.3 ps | +6.0 ps | R13 |
| setup slack after placement | >= -45 ps | +78.1 ps | +93.4 ps | R4 |
| max transition, data | 90 ps | no pin over | no pin over | R13 |
| clock transition at every tree pin, all corners and modes | 60 ps | 50.1 ps at SS | 57.4 ps at SS, none over at any corner or mode | R13, own check |
| clock skew among the balanced sinks of a level | 30 ps | 29.9 ps flat | 26.9 ps flat (R12: 53.4 ps) | R13, own check |
| store macros' designed clock lead | 60 ps within 6 ps | | 59.3 to 61.9 ps flat | R13, own check |
| insertion delay, top port to any register | 350 ps | | 423.2 ps flat | R13, own check; X19 |
| clock trunks on M5-M6 / M6-M7 | no exception | 0 of 2,863 segments | 1,556 of 4,270 segments (X33: strays pass at 17, on the clk port and the store's delay chains, full route stopped) | R13, own check; X33 |
| cells | 40,000 / 24,000 | 31,771 routed, 28,230 synthesized | 14,262 routed, 6,659 synthesized | R13 |
| SLVT share | <= 28% | 2.1% | 5.4% | R13, own check |
| partition utilization | 54% | 53.7% | | R13, own check |
| die area (outline goal) | 12,615-12,845 / 80,855-82,360 um2 | 12,831 um2 | 82,101 um2 | R13 |
| plain channels at the top | <= 12 um | | 11.958 um | R13, own check |
| static IR drop | 1% partition, 2% top, 3% in all | 0.78% | 1.42% VDD, 1.77% VSS; 2.55% VSS with the partition | R13 |
| power at the workload (estimate) | | 53.3 mW | 255.82 mW with the partitions | R13 |
| DRC and LVS | clean | clean | clean | R13 |
| scan shift through every chain | pass | 4 chains pass | 20 chains pass | R13, own check |
| flat timing across the hierarchy | >= 0 | | setup +15.4 ps at SS, hold +5.4 ps at FF, both modes | R13, own check |
| latency | <= 13 cycles, equal for every quad | 12, spread 0 | | R13 bench |
| throughput | 1 quad a cycle | 1,000 quads per 1,000 cycles | | R13 bench |
| coverage of lines and branches | 90% | 100% | 100% | R13 |
| mutants caught, all modules / control | 85% / 70% | 96.7% / 95% | 100% / 100% | R13 |
| macros | 36 | 8 each | 4 + 4 x 8 | |

R13 is `make -j2 signoff` in a fresh clone of f51235e, untouched from synthesis to the own checks; R12 (4ab0e75) is the release run before it. The other runs behind the figures are in [runs/index.rst](runs/index.rst). "Own check" marks the project's scripts in `checks/`, which cover what `signoff` does not measure. Figures on paths into the SRAMs rest on their typical-only timing views and are estimates. The routed pictures are R13's for the top and R12's for the partition, which R13 and R14 rebuilt byte for byte. After a release build, `make pictures` copies the build's pictures from `build/img` to `doc/img` for a commit.

## Tools

The project needs the installed `signoff` command (the project's sign-off, configured in `signoff/`; only its SIGNOFF PASS counts as signed off), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Python 3 and Tcl.

## Test

```
.ci/run
```

It runs `make ci` in about 9 minutes: the reference model's own checks, `signoff run --only lock,design,bench` at both levels, mutants and coverage at both levels, the partition's flow through placement, `signoff run --early` on both levels (the top with views of the placed partition), and the floorplan and scan check on the placed partition.

`make signoff` rebuilds both levels to GDS, runs `signoff` on each and then the project's own checks (`make checks`), and fails unless both levels give SIGNOFF PASS and every own check passes. In R13, at eight threads a stage, the partition went from synthesis to its views in 49 minutes and its sign-off took 13; the top's route stage took 32 minutes, its ECO rounds 56, its sign-off 40 and the own checks 10, 3 hours 23 minutes in all. `make handoff` (also `make views`) collects the hand-off views of both levels under `build/handoff/<level>/` after `make signoff`: the routed database, GDS, LEF, Liberty at SS, TT and FF, the final netlist, SPEF at SS and FF from sign-off's extraction and at TT from the flow's own, the SDC of both modes with the automotive set-up that they source, and the level's clock-routing report. Each folder's `manifest.csv` gives every file's size, SHA-256, the stage that made it and the checkout's commit, and the top's also names the partition views that it was built on. The target builds nothing, and a missing or empty view, or a report or extraction older than its final database, fails it with the file named. The SDC of both levels source `/opt/signoff/sdc.tcl` from the installed `signoff` command, so a reader of the hand-off SDC needs that install. doc/integration.rst gives the chip team the outline, pins, clock, reset, port budgets, power, scan and what the views leave out.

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
