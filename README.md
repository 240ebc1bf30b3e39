# Kimball-TEX

Kimball-TEX is the palette texture sampler of an instrument-cluster GPU, built for ASAP7 at 1.1 GHz and AEC-Q100 Grade 2. It takes one 2x2 quad of palettized texels a cycle on a 704-bit bus, looks each texel up in one of 16 palettes of 256 entries, expands the entry to ARGB8888, filters each pixel bilinearly and returns four pixels of 10 bits per channel on a 160-bit bus, 12 cycles later. The top level `ktex_top` holds the palette store (four 256x128 macros) and four copies of the hardened partition `ktex_pixel`, each with eight 256x32 palette buffers.

![ktex_top after routing, the four partitions and the store pairs on the west edge](doc/img/ktex_top_routed.png)

**Status: not signed off.** The partition `ktex_pixel` gives `SIGNOFF PASS` in release run R2, and of the project's own checks only its clock-routing report fails (634 trunk segments below M5). The top `ktex_top` is routed to GDS but fails sign-off: 3,473 router markers remain in the channel between the north store pair, the clock tree misses its transition, skew and insertion targets, setup misses by 108 ps, the IR drop is far over its share, and the scan output gates formed loops in the final netlist (fixed in the flow after R2, not yet rebuilt). RTL freeze is declared at commit 3c657c2 (doc/plan.rst, "RTL freeze"). Every open item, with its figure, is in [signoff/pending](signoff/pending).

## Targets and results

| target | limit | ktex_pixel | ktex_top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | FAIL, 11 checks | R2 |
| setup slack at SS, sign-off extraction | >= 0 | +22.0 ps | -108.1 ps (3 endpoints) | R2 |
| hold slack at FF, sign-off extraction | >= 0 | +5.9 ps | -16.0 ps func, -32.2 ps shift | R2 |
| setup slack after placement | >= -45 ps | +78.1 ps | +63.0 ps | R2 |
| max transition, data | 90 ps | no pin over | 2,676 pins over, worst 405 ps | R2 |
| clock transition at every tree pin, all corners and modes | 60 ps | 55.6 ps | 224.6 ps, 142 pins over at SS | R2, own check |
| clock skew inside the level | 30 ps | 25.1 ps | 99.8 ps flat | R2 |
| insertion delay, top port to any register | 350 ps | 225 ps inside the partition | 413.0 ps flat | R2, own check |
| clock trunks on M5-M6 / M6-M7 | no exception | 634 of 2,484 segments | 1,156 of 3,398 segments | R2, own check |
| cells | 40,000 / 24,000 | 31,696 routed, 28,230 synthesized | 17,257 routed, 6,659 synthesized | R2 |
| SLVT share | <= 28% | 2.0% | 24.5% | R2, own check |
| partition utilization | 54% | 53.6% | | R2, own check |
| plain channels at the top | <= 12 um | | 11.958 um | R2, own check |
| static IR drop | 1% partition, 2% top, 3% in all | 0.77% | 4.74% VDD, 11.5% VSS; 12.2% with the partition | R2 |
| power at the workload (estimate) | | 53.3 mW | 257.6 mW with the partitions | R2 |
| DRC and LVS | clean | clean | 483 DRC violations, 124 LVS shorts | R2 |
| scan shift through every chain | pass | 4 chains pass | 16 of 20 chains fail (fixed after R2) | R2, own check |
| flat timing across the hierarchy | >= 0 | | setup -126.4 ps, hold -16.0 ps | R2, own check |
| latency | <= 13 cycles, equal for every quad | 12, spread 0 | | R2 bench |
| throughput | 1 quad a cycle | 1,000 quads per 1,000 cycles | | R2 bench |
| coverage of lines and branches | 90% | 100% | 100% | R2 |
| mutants caught, all modules / control | 85% / 70% | 96.7% / 95% | 100% / 100% | R2 |
| macros | 36 | 8 each | 4 + 4 x 8 | |

R2 is `make -j2 signoff` in a fresh clone, recorded in [runs/r2_release.rst](runs/r2_release.rst) with the commits it ran on (c5fd1a9 for the partition, 73c54ba and 3686a7b for the top). The other runs behind the figures are in [runs/index.rst](runs/index.rst). "Own check" marks the project's scripts in `checks/`, which cover what `signoff` does not measure. Figures on paths into the SRAMs rest on their typical-only timing views and are estimates.

## Tools

The project needs the installed `signoff` command (the project's sign-off, configured in `signoff/`; only its SIGNOFF PASS counts as signed off), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts at `$FLOW_HOME` with its ASAP7 platform, Python 3 and Tcl.

## Test

```
.ci/run
```

It runs `make ci` in about 6 minutes: the reference model's own checks, `signoff run --only lock,design,bench` at both levels, mutants and coverage at both levels, the partition's flow through placement, `signoff run --early` on both levels (the top with views of the placed partition), and the floorplan and scan check on the placed partition.

`make signoff` rebuilds both levels to GDS, runs `signoff` on each and then the project's own checks (`make checks`), and fails unless both levels give SIGNOFF PASS and every own check passes. It took 2 hours 51 minutes in run R2, at four threads a stage. `make views` collects the hand-off views of each level (GDS, LEF, Liberty, netlist, SPEF and SDC) under `build/handoff/`.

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
