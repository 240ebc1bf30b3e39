# Kimball-TEX

Kimball-TEX is the palette texture sampler of an instrument-cluster GPU, built for ASAP7 at 1.1 GHz and AEC-Q100 Grade 2. It takes one 2x2 quad of palettized texels a cycle on a 704-bit bus, looks each texel up in one of 16 palettes of 256 entries, expands the entry to ARGB8888, filters each pixel bilinearly and returns four pixels of 10 bits per channel on a 160-bit bus, 12 cycles later. The top level `ktex_top` holds the palette store (four 256x128 macros) and four copies of the hardened partition `ktex_pixel`, each with eight 256x32 palette buffers.

![ktex_top after routing, the four partitions and the store pairs on the west edge](doc/img/ktex_top_routed.png)

**Status: not signed off.** Release run R6 (`make -j2 signoff` from a clean clone, runs/r6_release.rst) ran to the end at both levels in both modes. The partition `ktex_pixel` gives `SIGNOFF PASS`, and of the project's own checks only its clock-routing report fails (634 trunk segments below M5). The top `ktex_top` passes setup, hold, DRC, LVS, IR drop and every other sign-off check but one: 8 data pins exceed 90 ps at SS, by at most 10.3 ps (none at TT or FF). Of the own checks, flat timing, scan shift, the reset check and the layout and IR targets pass at the top, while 19 of its clock tree pins exceed 60 ps at SS, its skew and insertion delay miss their targets and its clock-routing report fails. RTL freeze is declared at commit 3c657c2 (doc/plan.rst, "RTL freeze"). Every open item, with its figure, is in [signoff/pending](signoff/pending).

## Targets and results

| target | limit | ktex_pixel | ktex_top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | open: electrical | R6 |
| setup slack at SS, sign-off extraction | >= 0 | +22.0 ps | +12.2 ps | R6 |
| hold slack at FF, sign-off extraction | >= 0 | +5.9 ps | +1.3 ps | R6 |
| setup slack after placement | >= -45 ps | +78.1 ps | +93.4 ps | R4 |
| max transition, data | 90 ps | no pin over | 8 pins over at SS, worst 100.3 ps; none at TT and FF | R6 |
| clock transition at every tree pin, all corners and modes | 60 ps | 55.6 ps | 76.1 ps, 19 pins over at SS; sign-off's check at TT passes | R6, own check |
| clock skew inside the level | 30 ps | 25.1 ps | 47.1 ps in the flow, 60.7 ps flat | R4, R6, own check |
| insertion delay, top port to any register | 350 ps | 225 ps inside the partition | 415.6 ps flat | R4, R6, own check |
| clock trunks on M5-M6 / M6-M7 | no exception | 634 of 2,484 segments | 1,439 of 4,094 segments | R6, own check |
| cells | 40,000 / 24,000 | 31,696 routed, 28,230 synthesized | 14,286 routed, 6,659 synthesized | R6 |
| SLVT share | <= 28% | 2.0% | 5.4% | R6, own check |
| partition utilization | 54% | 53.6% | | R6, own check |
| plain channels at the top | <= 12 um | | 11.958 um | R6, own check |
| static IR drop | 1% partition, 2% top, 3% in all | 0.77% | 1.52% VDD, 1.77% VSS; 2.54% VSS with the partition | R6 |
| power at the workload (estimate) | | 53.3 mW | 255.3 mW with the partitions | R6 |
| DRC and LVS | clean | clean | clean | R6 |
| scan shift through every chain | pass | 4 chains pass | 20 chains pass | R6, own check |
| flat timing across the hierarchy | >= 0 | | setup +12.9 ps at SS, hold +0.1 ps at FF | R6, own check |
| latency | <= 13 cycles, equal for every quad | 12, spread 0 | | R6 bench |
| throughput | 1 quad a cycle | 1,000 quads per 1,000 cycles | | R6 bench |
| coverage of lines and branches | 90% | 100% | 100% | R6 |
| mutants caught, all modules / control | 85% / 70% | 96.7% / 95% | 100% / 100% | R4 |
| macros | 36 | 8 each | 4 + 4 x 8 | |

R6 is `make -j2 signoff` in a fresh clone, carried forward to commit 96be8f2 between stages, and runs/r6_release.rst says which stage ran at which commit. No stage that ran before a step forward uses a line that the step changed (the top's settings changed only in their ECO lines), but a run of 96be8f2 from a clean checkout has not been made. The other runs behind the figures are in [runs/index.rst](runs/index.rst). "Own check" marks the project's scripts in `checks/`, which cover what `signoff` does not measure. Figures on paths into the SRAMs rest on their typical-only timing views and are estimates.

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
