# Kimball-TEX

Kimball-TEX is the palette texture sampler of an instrument-cluster GPU, built for ASAP7 at 1.1 GHz and AEC-Q100 Grade 2. It takes one 2x2 quad of palettized texels a cycle on a 704-bit bus, looks each texel up in one of 16 palettes of 256 entries, expands the entry to ARGB8888, filters each pixel bilinearly and returns four pixels of 10 bits per channel on a 160-bit bus, 12 cycles later. The top level `ktex_top` holds the palette store (four 256x128 macros) and four copies of the hardened partition `ktex_pixel`, each with eight 256x32 palette buffers.

![ktex_top after routing, the four partitions and the store pairs on the west edge](doc/img/ktex_top_routed.png)

**Status: signed off at both levels in release run R9; own checks open.** Release run R9 (`make -j2 signoff` from a clean clone of 84545bb, untouched to its end, runs/r9_release.rst) gives `SIGNOFF PASS` for the partition `ktex_pixel` and for the top `ktex_top`, in both modes. Of the project's own checks, scan shift through all 20 chains, the reset check, flat timing across the hierarchy (setup at SS and hold at FF, both modes), the layout targets and the IR sum pass; 19 pins of the top's clock tree exceed 60 ps at SS, the top's skew and insertion delay miss their targets, and the clock-routing reports of both levels fail. Since R9 the top's clock tree cuts its three long roots and drives them harder (fc067a4, doc/plan.rst, "Clocks"): trial X17 ran that tree on R8's placed top and partition to sign-off, with no tree pin over 60 ps at any corner (worst 50.3 ps at SS), setup +35.7 ps and hold +4.5 ps, and every sign-off check passed but `record`, which its improved setup slack moved out of tolerance and which now holds X17's figures (runs/x17_top_long_roots.rst); a release run of that commit has not been made. Since 09b60fb the partition routes its clock trunks first, in a stage of their own, with the layers below the trunk closed outside the trunk's own cells (doc/plan.rst, "Clocks"); a release attempt at 09b60fb read 0 of 2,869 trunk segments outside their cells on the partition's final database, against R9's 634, but its sign-off failed the routing check on 8 M4 corner-spacing violations between the held trunks and other nets (runs/x18_clock_trunks_first.rst). The top keeps its trunk routing, because the same pass did not converge there. The signed-off state is therefore R9 at 84545bb, and the flow at later commits does not yet sign off the partition. RTL freeze is declared at commit 3c657c2 (doc/plan.rst, "RTL freeze"). Every open item, with its figure, is in [signoff/pending](signoff/pending).

## Targets and results

| target | limit | ktex_pixel | ktex_top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | R9 |
| setup slack at SS, sign-off extraction | >= 0 | +22.0 ps | +13.9 ps | R9 |
| hold slack at FF, sign-off extraction | >= 0 | +5.9 ps | +0.25 ps | R9 |
| setup slack after placement | >= -45 ps | +78.1 ps | +93.4 ps | R4 |
| max transition, data | 90 ps | no pin over | no pin over | R9 |
| clock transition at every tree pin, all corners and modes | 60 ps | 55.6 ps at SS | 75.8 ps, 19 pins over at SS (9 at TT, 6 at FF); sign-off's clock check passes (X17: 50.3 ps, none over; 09b60fb after route: 50.4 ps, none over) | R9, X17, own check |
| clock skew among the balanced sinks of a level | 30 ps | 26.7 ps flat | 50.2 ps flat | R9, own check of 016066d |
| store macros' designed clock lead | 60 ps within 6 ps | | 32.3 to 35.5 ps flat | R9, own check of 016066d |
| insertion delay, top port to any register | 350 ps | 258.1 ps flat inside the partition | 416.1 ps flat (158.0 ps at the top) | R9, own check; X19 |
| clock trunks on M5-M6 / M6-M7 | no exception | 634 of 2,484 segments (09b60fb: 0 of 2,869, sign-off routing fails) | 1,415 of 4,010 segments | R9, X18, own check |
| cells | 40,000 / 24,000 | 31,696 routed, 28,230 synthesized | 14,456 routed, 6,659 synthesized | R9 |
| SLVT share | <= 28% | 2.0% | 5.4% | R9, own check |
| partition utilization | 54% | 53.6% | | R9, own check |
| plain channels at the top | <= 12 um | | 11.958 um | R9, own check |
| static IR drop | 1% partition, 2% top, 3% in all | 0.77% | 1.52% VDD, 1.77% VSS; 2.54% VSS with the partition | R9 |
| power at the workload (estimate) | | 53.3 mW | 255.35 mW with the partitions | R9 |
| DRC and LVS | clean | clean | clean | R9 |
| scan shift through every chain | pass | 4 chains pass | 20 chains pass | R9, own check |
| flat timing across the hierarchy | >= 0 | | setup +13.8 ps at SS, hold +1.3 ps at FF, both modes | R9, own check |
| latency | <= 13 cycles, equal for every quad | 12, spread 0 | | R9 bench |
| throughput | 1 quad a cycle | 1,000 quads per 1,000 cycles | | R9 bench |
| coverage of lines and branches | 90% | 100% | 100% | R6; sign-off's coverage check passes in R9 |
| mutants caught, all modules / control | 85% / 70% | 96.7% / 95% | 100% / 100% | R9 |
| macros | 36 | 8 each | 4 + 4 x 8 | |

R9 is `make -j2 signoff` in a fresh clone of 84545bb, untouched from synthesis to the own checks; its partition's views equal R8's, and its top's final netlist equals that of trial X16, which had first run the ECO rounds that repair hold to 6 ps. The other runs behind the figures are in [runs/index.rst](runs/index.rst). "Own check" marks the project's scripts in `checks/`, which cover what `signoff` does not measure. Figures on paths into the SRAMs rest on their typical-only timing views and are estimates. The layout picture is R9's top.

## Tools

The project needs the installed `signoff` command (the project's sign-off, configured in `signoff/`; only its SIGNOFF PASS counts as signed off), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Python 3 and Tcl.

## Test

```
.ci/run
```

It runs `make ci` in about 9 minutes: the reference model's own checks, `signoff run --only lock,design,bench` at both levels, mutants and coverage at both levels, the partition's flow through placement, `signoff run --early` on both levels (the top with views of the placed partition), and the floorplan and scan check on the placed partition.

`make signoff` rebuilds both levels to GDS, runs `signoff` on each and then the project's own checks (`make checks`), and fails unless both levels give SIGNOFF PASS and every own check passes. In R9, at eight threads a stage, the partition went from synthesis to its views in 47 minutes and its sign-off took 12; the top's route stage took 34 minutes, its three ECO rounds 29, 34 and 28, its sign-off 44 and the own checks 13, 4 hours in all (R8 took 6 hours 38 minutes at four threads). `make handoff` (also `make views`) collects the hand-off views of both levels under `build/handoff/<level>/` after `make signoff`: the routed database, GDS, LEF, Liberty at SS, TT and FF, the final netlist, SPEF at SS and FF from sign-off's extraction and at TT from the flow's own, the SDC of both modes with the automotive set-up that they source, and the level's clock-routing report. Each folder's `manifest.csv` gives every file's size, SHA-256, the stage that made it and the checkout's commit, and the top's also names the partition views that it was built on. The target builds nothing, and a missing or empty view, or a report or extraction older than its final database, fails it with the file named. The SDC of both levels source `/opt/signoff/sdc.tcl` from the installed `signoff` command, so a reader of the hand-off SDC needs that install. doc/integration.rst gives the chip team the outline, pins, clock, reset, port budgets, power, scan and what the views leave out.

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
