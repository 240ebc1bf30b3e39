# Kimball-TEX

Kimball-TEX is the palette texture sampler of an instrument-cluster GPU, built for ASAP7 at 1.1 GHz and AEC-Q100 Grade 2. It takes one 2x2 quad of palettized texels a cycle on a 704-bit bus, looks each texel up in one of 16 palettes of 256 entries, expands the entry to ARGB8888, filters each pixel bilinearly and returns four pixels of 10 bits per channel on a 160-bit bus, 12 cycles later. The top level `ktex_top` holds the palette store (four 256x128 macros) and four copies of the hardened partition `ktex_pixel`, each with eight 256x32 palette buffers.

![ktex_top after routing, the four partitions and the store pairs on the west edge](doc/img/ktex_top_routed.png)

**Status: the partition is signed off in release runs R10 and R11; the top passes every sign-off check of R10 but the record, and the design is not signed off, because the top's clock routing and the clock targets stay open.** Release run R10 (`make -j2 signoff` from a clean clone of 4de5fed, untouched to its end, runs/r10_release.rst) gives `SIGNOFF PASS` for the partition `ktex_pixel` in both modes, and `SIGNOFF FAIL` for the top `ktex_top` on the `record` check alone: its setup slack (+8.6 ps) and cell area moved beyond 2% of the figures recorded from trial X17, which had built the top's new clock tree on an older placement. The record of both levels was then renewed from R10's build (`signoff run --record`), which gave `SIGNOFF PASS` at both levels with the record written rather than compared. The table below is R10's. Release run R11 (a clean clone of ff9be43, runs/r11_release.rst) moved both clock pins to M6 and aimed the store's clock lead past the tree's estimate: its partition gave `SIGNOFF PASS` against R10's record (setup +16.1 ps, hold +6.3 ps), but its top stopped in the first ECO round with the router's `DRT-0206` on `clk`, rerouted from the new M6 port, so R11 has no figure of the top. Commit 4cdc796 puts the top's port back on M4, where R9 and R10 passed their ECO rounds, and keeps the partition's pin on M6; no release run of that commit exists yet. Trial X28 built the top of 4cdc796 on R11's partition (runs/x28_top_port_m4.rst): its ECO rounds ended, every sign-off check passed but the record (setup +43.9 ps, hold +6.3 ps, cell area and wire below R10's), flat timing, scan, reset, layout targets and the IR sum passed, and the store's lead came to 62.6 to 66.5 ps, but the top's clock transition failed again (65.5 ps at SS, 8 pins over 60 ps) on the new placement. The partition's clock trunks stay on their layers (0 of 2,869 segments outside their cells in R10), because they are routed first and a repair route clears what the held trunks leave (doc/plan.rst, "Clocks"; runs/x25_route_repair.rst), and the top's clock tree has no pin over 60 ps at any corner or mode (worst 55.1 ps at SS, R10). Flat timing, scan shift, the reset check, the layout targets and the IR sum pass in R10. The top's clock-routing report (1,427 of 4,065 segments in R10) has now missed in three attempts at routing the top's trunks first (X18, X26, X27): in X27 only the store's delay chains, whose buffers stand bunched beside the store macros, keep 14 exceptions, and the full route stalled in the same corner (runs/x27_top_clock_pins.rst). The clock targets fail (R10: top skew 60.0 ps, which lies between the tree's branches, runs/a2_top_skew.rst; store lead 27.5 to 32.2 ps; insertion 415.8 ps), so `make signoff` exits 2. RTL freeze is declared at commit 3c657c2 (doc/plan.rst, "RTL freeze"). Every open item, with its figure, is in [signoff/pending](signoff/pending).

## Targets and results

| target | limit | ktex_pixel | ktex_top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | FAIL on `record` only (PASS with the record renewed from R10) | R10 |
| setup slack at SS, sign-off extraction | >= 0 | +16.5 ps | +8.6 ps | R10 |
| hold slack at FF, sign-off extraction | >= 0 | +6.8 ps | +6.0 ps | R10 |
| setup slack after placement | >= -45 ps | +78.1 ps | +93.4 ps | R4 |
| max transition, data | 90 ps | no pin over | no pin over | R10 |
| clock transition at every tree pin, all corners and modes | 60 ps | 50.2 ps at SS | 55.1 ps at SS, none over at any corner or mode | R10, own check |
| clock skew among the balanced sinks of a level | 30 ps | 28.8 ps flat | 60.0 ps flat | R10, own check |
| store macros' designed clock lead | 60 ps within 6 ps | | 27.5 to 32.2 ps flat | R10, own check |
| insertion delay, top port to any register | 350 ps | | 415.8 ps flat | R10, own check; X19 |
| clock trunks on M5-M6 / M6-M7 | no exception | 0 of 2,869 segments | 1,427 of 4,065 segments (X27: trunk pass at 14, all on the store's delay chains, full route stalled) | R10, own check; X27 |
| cells | 40,000 / 24,000 | 31,769 routed, 28,230 synthesized | 14,788 routed, 6,659 synthesized | R10 |
| SLVT share | <= 28% | 2.1% | 5.3% | R10, own check |
| partition utilization | 54% | 53.7% | | R10, own check |
| die area (outline goal) | 12,615-12,845 / 80,855-82,360 um2 | 12,831 um2 | 82,101 um2 | R10 |
| plain channels at the top | <= 12 um | | 11.958 um | R10, own check |
| static IR drop | 1% partition, 2% top, 3% in all | 0.78% | 1.52% VDD, 1.77% VSS; 2.55% VSS with the partition | R10 |
| power at the workload (estimate) | | 53.3 mW | 255.75 mW with the partitions | R10 |
| DRC and LVS | clean | clean | clean | R10 |
| scan shift through every chain | pass | 4 chains pass | 20 chains pass | R10, own check |
| flat timing across the hierarchy | >= 0 | | setup +8.9 ps at SS, hold +1.1 ps at FF, both modes | R10, own check |
| latency | <= 13 cycles, equal for every quad | 12, spread 0 | | R10 bench |
| throughput | 1 quad a cycle | 1,000 quads per 1,000 cycles | | R10 bench |
| coverage of lines and branches | 90% | 100% | 100% | R10 |
| mutants caught, all modules / control | 85% / 70% | 96.7% / 95% | 100% / 100% | R10 |
| macros | 36 | 8 each | 4 + 4 x 8 | |

R10 is `make -j2 signoff` in a fresh clone of 4de5fed, untouched from synthesis to the own checks; its partition reproduces trial X25's figures at every stage. The other runs behind the figures are in [runs/index.rst](runs/index.rst). "Own check" marks the project's scripts in `checks/`, which cover what `signoff` does not measure. Figures on paths into the SRAMs rest on their typical-only timing views and are estimates. The layout pictures are R10's.

## Tools

The project needs the installed `signoff` command (the project's sign-off, configured in `signoff/`; only its SIGNOFF PASS counts as signed off), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Python 3 and Tcl.

## Test

```
.ci/run
```

It runs `make ci` in about 9 minutes: the reference model's own checks, `signoff run --only lock,design,bench` at both levels, mutants and coverage at both levels, the partition's flow through placement, `signoff run --early` on both levels (the top with views of the placed partition), and the floorplan and scan check on the placed partition.

`make signoff` rebuilds both levels to GDS, runs `signoff` on each and then the project's own checks (`make checks`), and fails unless both levels give SIGNOFF PASS and every own check passes. In R10, at eight threads a stage, the partition went from synthesis to its views in 35 minutes and its sign-off took 8; the top's route stage took 27 minutes, its two ECO rounds 79 (four attempts of the first against DRT-1231) and 29, its sign-off 34 and the own checks 12, 3 hours 47 minutes in all. `make handoff` (also `make views`) collects the hand-off views of both levels under `build/handoff/<level>/` after `make signoff`: the routed database, GDS, LEF, Liberty at SS, TT and FF, the final netlist, SPEF at SS and FF from sign-off's extraction and at TT from the flow's own, the SDC of both modes with the automotive set-up that they source, and the level's clock-routing report. Each folder's `manifest.csv` gives every file's size, SHA-256, the stage that made it and the checkout's commit, and the top's also names the partition views that it was built on. The target builds nothing, and a missing or empty view, or a report or extraction older than its final database, fails it with the file named. The SDC of both levels source `/opt/signoff/sdc.tcl` from the installed `signoff` command, so a reader of the hand-off SDC needs that install. doc/integration.rst gives the chip team the outline, pins, clock, reset, port budgets, power, scan and what the views leave out.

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
