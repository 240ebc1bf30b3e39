# Kimball-TEX

Kimball-TEX is the palette texture sampler of an instrument-cluster GPU, built for ASAP7 at 1.1 GHz and AEC-Q100 Grade 2. It takes one 2x2 quad of palettized texels a cycle on a 704-bit bus, looks each texel up in one of 16 palettes of 256 entries, expands the entry to ARGB8888, filters each pixel bilinearly and returns four pixels of 10 bits per channel on a 160-bit bus, 12 cycles later. The top level `ktex_top` holds the palette store (four 256x128 macros) and four copies of the hardened partition `ktex_pixel`, each with eight 256x32 palette buffers.

![ktex_top after routing, the four partitions and the store pairs on the west edge](doc/img/ktex_top_routed.png)

**Status: commit 42db547, release run R15. Both levels give `SIGNOFF PASS`, but the design is not signed off, because the top's clock routing and the clock insertion delay stay open.** Release run R15 (`make -j2 signoff` from a clean clone of 42db547, untouched to its end, runs/r15_release.rst) gives `SIGNOFF PASS` for the partition `ktex_pixel` and the top `ktex_top` in both modes. The floorplan check of the placed partition (52.62% against 52.4% to 53.4%), flat timing (setup at SS, hold at SS and FF, in both modes), scan shift, the reset check, the layout targets (routed partition 53.70% against 53.5% to 54.5%), the IR sum, clock transition at every tree pin of both levels at every corner and mode (top worst 57.4 ps at SS), the partition's clock routing (0 of 2,863 trunk segments outside their cells), the skew of every level (top 26.9 ps, partitions 29.9 ps) and the store macros' designed clock lead (59.3 to 61.9 ps against 60 within 6) pass. Two own checks fail, so `make signoff` exits 2. The top's clock-routing report keeps 1,556 of 4,270 segments outside their cells after four attempts at routing the top's trunks first (X18, X26, X27, X33). The insertion delay is 423.2 ps against 350 ps, about 165 ps at the top and 258 ps inside the partition, after one attempt at the partition's levels (X19). Both stay in [signoff/pending](signoff/pending) with their figures and causes. R15 builds the layout of release 1.0 (commit f51235e, release run R13): the routed pictures of both levels are identical, and every sign-off figure and own-check figure that both runs report is R13's. RTL freeze is declared at commit 3c657c2 (doc/plan.rst, "RTL freeze").

## Targets and results

| target | limit | ktex_pixel | ktex_top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | R15 |
| setup slack at SS, sign-off extraction | >= 0 | +16.1 ps | +14.7 ps | R15 |
| hold slack at SS, sign-off extraction | >= 0 | +15.7 ps | +21.4 ps | R15 |
| hold slack at FF, sign-off extraction | >= 0 | +6.3 ps | +6.0 ps | R15 |
| setup slack after placement | >= -45 ps | +78.1 ps | +93.4 ps | R4 |
| max transition, data | 90 ps | no pin over | no pin over | R15 |
| clock transition at every tree pin, all corners and modes | 60 ps | 50.1 ps at SS | 57.4 ps at SS, none over at any corner or mode | R15, own check |
| clock skew among the balanced sinks of a level | 30 ps | 29.9 ps flat | 26.9 ps flat | R15, own check |
| store macros' designed clock lead | 60 ps within 6 ps | | 59.3 to 61.9 ps flat | R15, own check |
| insertion delay, top port to any register | 350 ps | | 423.2 ps flat | R15, own check; X19 |
| clock trunks on M5-M6 / M6-M7 | no exception | 0 of 2,863 segments | 1,556 of 4,270 segments (X33: strays pass at 17, on the clk port and the store's delay chains, full route stopped) | R15, own check; X33 |
| cells | 40,000 / 24,000 | 31,771 routed, 28,230 synthesized | 14,262 routed, 6,659 synthesized | R15 |
| SLVT share | <= 28% | 2.1% | 5.4% | R15, own check |
| partition utilization, routed | 53.5% to 54.5% | 53.70% | | R15, own check |
| partition utilization, placed | 52.4% to 53.4% | 52.62% | | R15, own check |
| die area (outline goal) | 12,615-12,845 / 80,855-82,360 um2 | 12,831 um2 | 82,101 um2 | R15 |
| plain channels at the top | <= 12 um | | 11.958 um | R15, own check |
| static IR drop | 1% partition, 2% top, 3% in all | 0.78% | 1.42% VDD, 1.77% VSS; 2.55% VSS with the partition | R15 |
| power at the workload (estimate) | | 53.3 mW | 255.82 mW with the partitions | R15 |
| DRC and LVS | clean | clean | clean | R15 |
| scan shift through every chain | pass | 4 chains pass | 20 chains pass | R15, own check |
| flat timing across the hierarchy | >= 0 | | setup +15.4 ps at SS, hold +21.4 ps at SS and +5.4 ps at FF, both modes | R15, own check |
| latency | <= 13 cycles, equal for every quad | 12, spread 0 | | R15 bench |
| throughput | 1 quad a cycle | 1,000 quads per 1,000 cycles | | R15 bench |
| coverage of lines and branches | 90% | 100% | 100% | R15 |
| mutants caught, all modules / control | 85% / 70% | 96.7% / 95% | 100% / 100% | R15 |
| macros | 36 | 8 each | 4 + 4 x 8 | |

R15 is `make -j2 signoff` in a fresh clone of 42db547, untouched from synthesis to the own checks. The other runs behind the figures are in [runs/index.rst](runs/index.rst). "Own check" marks the project's scripts in `checks/`, which cover what `signoff` does not measure. Figures on paths into the SRAMs rest on their typical-only timing views and are estimates. The routed pictures are R15's. After a release build, `make pictures` copies the build's pictures from `build/img` to `doc/img` for a commit. The trial patches in `runs/` are not part of the flow and apply at the commits that their first lines name (`x30_top_early_leaves.patch` at 7ed6662, `x33_chain_stop_rule.patch` at ac30e76).

## Tools

The project needs the installed `signoff` command (the project's sign-off, configured in `signoff/`; only its SIGNOFF PASS counts as signed off), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Python 3 and Tcl.

## Test

```
.ci/run
```

It runs `make ci` in about 5 minutes (4 minutes 3 seconds at 68bd09b): the reference model's own checks, `signoff run --only lock,design,bench` at both levels, mutants and coverage at both levels, the partition's flow through placement, `signoff run --early` on both levels (the top with views of the placed partition), and the floorplan and scan check on the placed partition.

`make signoff` rebuilds both levels to GDS, runs `signoff` on each and then the project's own checks (`make checks`), and fails unless both levels give SIGNOFF PASS and every own check passes. In R15, at eight threads a stage, the partition went from synthesis to its views in 29 minutes and its sign-off took 8. The top's floorplan to route took 29 minutes, its ECO rounds, GDS and views 38, its sign-off 25 and the own checks 6, 2 hours 4 minutes in all. `make handoff` (also `make views`) collects the hand-off views of both levels under `build/handoff/<level>/` after `make signoff`: the routed database, GDS, LEF, Liberty at SS, TT and FF, the final netlist, SPEF at SS and FF from sign-off's extraction and at TT from the flow's own, the SDC of both modes with the automotive set-up that they source, and the level's clock-routing report. Each folder's `manifest.csv` gives every file's size, SHA-256, the stage that made it and the checkout's commit, and the top's also names the partition views that it was built on. The target builds nothing, and a missing or empty view, or a report or extraction older than its final database, fails it with the file named. The SDC of both levels source `/opt/signoff/sdc.tcl` from the installed `signoff` command, so a reader of the hand-off SDC needs that install. doc/integration.rst gives the chip team the outline, pins, clock, reset, port budgets, power, scan and what the views leave out.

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
