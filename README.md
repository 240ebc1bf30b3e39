# Kimball-TEX

Kimball-TEX is the palette texture sampler of an instrument-cluster GPU, built for ASAP7 at 1.1 GHz and AEC-Q100 Grade 2. It takes one 2x2 quad of palettized texels a cycle on a 704-bit bus, looks each texel up in one of 16 palettes of 256 entries, expands the entry to ARGB8888, filters each pixel bilinearly and returns four pixels of 10 bits per channel on a 160-bit bus, 12 cycles later. The top level `ktex_top` holds the palette store (four 256x128 macros) and four copies of the hardened partition `ktex_pixel`, each with eight 256x32 palette buffers.

![ktex_top after routing, the four partitions and the store pairs on the west edge](doc/img/ktex_top_routed.png)

**Status: not signed off.** The partition `ktex_pixel` gives `SIGNOFF PASS` in release run R7 (`make -j2 signoff` from a clean clone, runs/r7_release.rst), with the same figures and views as in R6, and of the project's own checks, run on that same partition in R6 and X15, only its clock-routing report fails (634 trunk segments below M5). The top `ktex_top` gives `SIGNOFF PASS` in trial X15 (runs/x11_top_eco_slew.rst; setup +13.4 ps, hold +0.7 ps, no data pin over 90 ps): R6's routed top, whose route and first ECO round R7 reproduced exactly, taken through the second and third ECO rounds of the current flow. R7's own top stopped in its second ECO round, where the detailed router crashed (segmentation fault after 570 connectivity errors), so no release run has yet signed the top off. Of the own checks at the top, scan shift, the reset check, flat setup at SS, the layout targets and the IR sum (2.54%) pass, while flat hold at FF misses by 0.1 ps at one endpoint, 20 of its clock tree pins exceed 60 ps at SS, its skew and insertion delay miss their targets and its clock-routing report fails. RTL freeze is declared at commit 3c657c2 (doc/plan.rst, "RTL freeze"). Every open item, with its figure, is in [signoff/pending](signoff/pending).

## Targets and results

| target | limit | ktex_pixel | ktex_top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | R7, X15 |
| setup slack at SS, sign-off extraction | >= 0 | +22.0 ps | +13.4 ps | R7, X15 |
| hold slack at FF, sign-off extraction | >= 0 | +5.9 ps | +0.7 ps | R7, X15 |
| setup slack after placement | >= -45 ps | +78.1 ps | +93.4 ps | R4 |
| max transition, data | 90 ps | no pin over | no pin over | R7, X15 |
| clock transition at every tree pin, all corners and modes | 60 ps | 55.6 ps | 76.1 ps, 20 pins over at SS; sign-off's check at TT passes | R6, X15, own check |
| clock skew inside the level | 30 ps | 25.1 ps | 47.1 ps in the flow, 59.7 ps flat | R4, X15, own check |
| insertion delay, top port to any register | 350 ps | 225 ps inside the partition | 416.2 ps flat | R4, X15, own check |
| clock trunks on M5-M6 / M6-M7 | no exception | 634 of 2,484 segments | 1,403 of 4,003 segments | R6, X15, own check |
| cells | 40,000 / 24,000 | 31,696 routed, 28,230 synthesized | 14,296 routed, 6,659 synthesized | R7, X15 |
| SLVT share | <= 28% | 2.0% | 5.5% | R7, X15, own check |
| partition utilization | 54% | 53.6% | | R7, own check |
| plain channels at the top | <= 12 um | | 11.958 um | X15, own check |
| static IR drop | 1% partition, 2% top, 3% in all | 0.77% | 1.52% VDD, 1.77% VSS; 2.54% VSS with the partition | R7, X15 |
| power at the workload (estimate) | | 53.3 mW | 255.3 mW with the partitions | R7, X15 |
| DRC and LVS | clean | clean | clean | R7, X15 |
| scan shift through every chain | pass | 4 chains pass | 20 chains pass | R6, X15, own check |
| flat timing across the hierarchy | >= 0 | | setup +13.8 ps at SS; hold -0.1 ps at FF at one endpoint | X15, own check |
| latency | <= 13 cycles, equal for every quad | 12, spread 0 | | R7 bench |
| throughput | 1 quad a cycle | 1,000 quads per 1,000 cycles | | R7 bench |
| coverage of lines and branches | 90% | 100% | 100% | R6 |
| mutants caught, all modules / control | 85% / 70% | 96.7% / 95% | 100% / 100% | R4 |
| macros | 36 | 8 each | 4 + 4 x 8 | |

R7 is `make -j2 signoff` in a fresh clone of 8b7c136, carried forward to ab7fc76 between stages, and runs/r7_release.rst says which stage ran at which commit; its partition and the top's stages up to the first ECO round ran to the end, and the top's second round crashed in the detailed router. X15 is the top's second and third ECO rounds of ab7fc76 on R6's final top, after the first round's late swap, which is the database that R7's first round wrote (its extraction equals R6's), followed by the top's GDS, sign-off and own checks; the partition there is R6's, whose views and figures equal R7's. A run of the current flow from a clean checkout to a signed-off top has not been made. The other runs behind the figures are in [runs/index.rst](runs/index.rst). "Own check" marks the project's scripts in `checks/`, which cover what `signoff` does not measure. Figures on paths into the SRAMs rest on their typical-only timing views and are estimates. The layout picture is R6's top.

## Tools

The project needs the installed `signoff` command (the project's sign-off, configured in `signoff/`; only its SIGNOFF PASS counts as signed off), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Python 3 and Tcl.

## Test

```
.ci/run
```

It runs `make ci` in about 6 minutes: the reference model's own checks, `signoff run --only lock,design,bench` at both levels, mutants and coverage at both levels, the partition's flow through placement, `signoff run --early` on both levels (the top with views of the placed partition), and the floorplan and scan check on the placed partition.

`make signoff` rebuilds both levels to GDS, runs `signoff` on each and then the project's own checks (`make checks`), and fails unless both levels give SIGNOFF PASS and every own check passes. In R6, at four threads a stage, the partition went from synthesis to its views in 62 minutes, the top's route stage took 46 minutes, its ECO round 39 and its sign-off 37 (nearly all of it DRC), and the own checks took 11 minutes. `make views` collects the hand-off views of each level (GDS, LEF, Liberty, netlist, SPEF and SDC) under `build/handoff/`.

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
