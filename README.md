# Kimball-TEX

Kimball-TEX is the palette texture sampler of an instrument-cluster GPU, built for ASAP7 at 1.1 GHz and AEC-Q100 Grade 2. It takes one 2x2 quad of palettized texels a cycle on a 704-bit bus, looks each texel up in one of 16 palettes of 256 entries, expands the entry to ARGB8888, filters each pixel bilinearly and returns four pixels of 10 bits per channel on a 160-bit bus, 12 cycles later. The top level `ktex_top` holds the palette store (four 256x128 macros) and four copies of the hardened partition `ktex_pixel`, each with eight 256x32 palette buffers.

![ktex_top after routing, the four partitions and the store pairs on the west edge](doc/img/ktex_top_routed.png)

**Status: not signed off.** The partition `ktex_pixel` gives `SIGNOFF PASS` (release run R5), and of the project's own checks only its clock-routing report fails (634 trunk segments below M5). The top `ktex_top` was built from the current scripts in trial X7, on a routed partition identical to R5's; release run R5 itself stopped in the top's ECO stage (runs/r5_release.rst). In X7 the top passes DRC, LVS, IR drop (1.52% VDD, 1.77% VSS), hold and sign-off's clock check, and two sign-off checks stay open: one path from a west port into a clock gate's enable misses setup by 1.6 ps, and 18 data pins exceed 90 ps, by at most 4.5 ps. Of the own checks, flat timing repeats that setup miss, the clock-routing reports of both levels fail, and 19 clock tree pins of the top exceed 60 ps at SS. RTL freeze is declared at commit 3c657c2 (doc/plan.rst, "RTL freeze"). Every open item, with its figure, is in [signoff/pending](signoff/pending).

## Targets and results

| target | limit | ktex_pixel | ktex_top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | open: slack, electrical | R5, X7 |
| setup slack at SS, sign-off extraction | >= 0 | +22.0 ps | -1.6 ps at one endpoint (west_type[1] to a clock gate) | R5, X7 |
| hold slack at FF, sign-off extraction | >= 0 | +5.9 ps | +3.1 ps | R5, X7 |
| setup slack after placement | >= -45 ps | +78.1 ps | +93.4 ps | R4 |
| max transition, data | 90 ps | no pin over | 18 pins over at SS, worst 94.5 ps | R5, X7 |
| clock transition at every tree pin, all corners and modes | 60 ps | 55.6 ps | 76.1 ps, 19 pins over at SS; sign-off's check at TT passes | R5, X7, own check |
| clock skew inside the level | 30 ps | 25.1 ps | 47.2 ps in sign-off, 60.8 ps flat | R4, X7 |
| insertion delay, top port to any register | 350 ps | 225 ps inside the partition | 415.4 ps flat | R4, X7, own check |
| clock trunks on M5-M6 / M6-M7 | no exception | 634 of 2,484 segments | 1,446 of 4,085 segments | R5, X7, own check |
| cells | 40,000 / 24,000 | 31,696 routed, 28,230 synthesized | 14,537 routed, 6,659 synthesized | R5, X7 |
| SLVT share | <= 28% | 2.0% | 5.6% | R5, X7, own check |
| partition utilization | 54% | 53.6% | | R4, own check |
| plain channels at the top | <= 12 um | | 11.958 um | R4, own check |
| static IR drop | 1% partition, 2% top, 3% in all | 0.77% | 1.52% VDD, 1.77% VSS; 2.54% VSS with the partition | R5, X7 |
| power at the workload (estimate) | | 53.3 mW | 255.3 mW with the partitions | R5, X7 |
| DRC and LVS | clean | clean | clean | R5, X7 |
| scan shift through every chain | pass | 4 chains pass | 20 chains pass | X7, own check |
| flat timing across the hierarchy | >= 0 | | setup -1.3 ps at one endpoint, hold +1.6 ps | X7, own check |
| latency | <= 13 cycles, equal for every quad | 12, spread 0 | | R5 bench |
| throughput | 1 quad a cycle | 1,000 quads per 1,000 cycles | | R5 bench |
| coverage of lines and branches | 90% | 100% | 100% | R5, X7 |
| mutants caught, all modules / control | 85% / 70% | 96.7% / 95% | 100% / 100% | R4 |
| macros | 36 | 8 each | 4 + 4 x 8 | |

R5 is `make -j2 signoff` in a fresh clone of 5731322, recorded in [runs/r5_release.rst](runs/r5_release.rst): the partition was built there and its views were written at 506d650. X7 ran the top's stages by hand at the same scripts on R4's routed partition, whose database and views equal R5's, and its sign-off used R5's partition run ([runs/x7_top_clock_and_grid.rst](runs/x7_top_clock_and_grid.rst)). The other runs behind the figures are in [runs/index.rst](runs/index.rst). "Own check" marks the project's scripts in `checks/`, which cover what `signoff` does not measure. Figures on paths into the SRAMs rest on their typical-only timing views and are estimates.

## Tools

The project needs the installed `signoff` command (the project's sign-off, configured in `signoff/`; only its SIGNOFF PASS counts as signed off), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Python 3 and Tcl.

## Test

```
.ci/run
```

It runs `make ci` in about 6 minutes: the reference model's own checks, `signoff run --only lock,design,bench` at both levels, mutants and coverage at both levels, the partition's flow through placement, `signoff run --early` on both levels (the top with views of the placed partition), and the floorplan and scan check on the placed partition.

`make signoff` rebuilds both levels to GDS, runs `signoff` on each and then the project's own checks (`make checks`), and fails unless both levels give SIGNOFF PASS and every own check passes. It took 2 hours 51 minutes in run R2, at four threads a stage. In R5 the partition went from synthesis to its views in 70 minutes; in X7 the top's route stage took 58 minutes and its two ECO rounds 76. `make views` collects the hand-off views of each level (GDS, LEF, Liberty, netlist, SPEF and SDC) under `build/handoff/`.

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
| `doc/` | the plan, the interface specification and the design review |
| `runs/` | the run table and run records |
| `tests/cases/` | test inputs written by the project: the model vectors, generated by `model/make_vectors.py` |
