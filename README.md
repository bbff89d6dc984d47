# Miyako-PCL

Miyako-PCL is one pulse caller slice of a zero-mode waveguide sequencer chip with two-laser alternating excitation. It takes one 32-bit sample word per cycle from the readout front end for 512 wells, subtracts per-well baselines, fits four dye signatures over two channels and two phases, scores each dye, runs a nine-state max-log hidden Markov model per well and step, and sends pulse calls (dye, start step, width, mean amplitude) to the read assembler on a 64-bit valid/ready port. It is built flat in IHP SG13G2 at 115 MHz, with eleven SRAM macros, an AXI4-Lite control port, memory BIST on every macro port and eight scan chains.

![Routed layout](doc/images/layout.png)

The picture is made by `flow/final_picture.tcl` from the routed database and committed as generated.

**The block is not signed off.** The open items are listed below and in `signoff/pending`.

## Targets and results

Figures come from the routed run of the flow at commit d34f7a0 with the checks of `make checks`, and from the whole sign-off run on that layout, unless the row says otherwise. Power includes the SRAMs by their Liberty access energies at the typical corner, and is an estimate because the macro views give no array supply power.

| target | limit | result | source |
| --- | --- | --- | --- |
| throughput | at least 1 well-frame per cycle | 1.0000 | bench workload on RTL and on the final netlist |
| call latency, uncontended | at most 12 cycles | 11 | same |
| size | 31,000 cells planned | 28,396 logic cells, 30,058 in all, K = 2 | runs/01, runs/04 |
| placed setup slack, slow corner | at least -0.435 ns | +0.441 ns (func, bist) | flow, commit d34f7a0 |
| setup and hold, every mode and corner | at least 0 | setup +0.375 ns, hold +0.028 ns | sign-off slack check, 63 of 63 items |
| clock insertion delay, slow corner | at most 3.0 ns | 1.751 ns to flops, 0.652 ns to macro pins | `make clock-latency` |
| flops behind clock gates | at least 90% | 99.9% (5,499 of 5,503) | `make gated-share` |
| idle standard-cell power | at most 15% of full load | 6.5% (1.51 of 23.20 mW) | `make check-power` |
| partial-load power, SRAMs in | at most 55% of full load | 50.2% (37.08 of 73.79 mW) | `make check-power` |
| static drop at 1.25 times full load | at most 2% per rail | VDD 1.30%, VSS 1.24% | `make check-ir`, map in doc/images/ir_map.png |
| starting utilization | 53% | 52.9% | `make check-utilization` |
| scan | 8 chains within 1% | 687 to 688 flops, 0.15% spread | `make check-scan` |
| router and KLayout DRC, LVS | clean | 0 markers, LVS 12 of 12 | sign-off drc, lvs, routing |
| mutants | 26 of 30, 14 of 20 | 23 of 30 in the whole run; 26 of 30 with the added `ties` run | sign-off mutants |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 checks passed; structure, crossings, electrical and record failed | whole run on commit d34f7a0 |

## Open items

- Electrical: after the whole run, repair at global route gained a 40% slew and capacitance margin, because the sign-off extraction read 11 pins over the slew limit (3.0 against 2.5 ns) and one over its capacitance limit. A partial run with a 25% margin still showed 3 pins and 1 pin over. The result with 40% has not been judged yet.
- Crossings: the reset bypass is now a library mux in the reset synchronizer, so that synthesis no longer merges it into the logic behind the reset net, and the scan stitching puts each synchronizer's first stage right ahead of its second stage. A partial run of the crossing and structure checks on the new layout passes both.
- Structure: the scan lockup latch is now listed as allowed.
- Record: `runs/signoff.csv` does not exist yet, because no whole run has been made with `--record`.
- The hold buffers at the SRAM data inputs (about 1,500) move by hundreds with small placement changes.
- The hand-off views target exists (`make handoff`) but was run only on a trial layout.

## Documents

- `doc/specification.rst`: function, number formats, pipeline, memories, clocking, test, power and floorplan, with the sizes derived.
- `doc/interface.rst`: ports, call and sample words, register map, memory windows, resets and every case where requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the test or run that covers each.
- `doc/integration.rst`: what the chip must provide and may rely on.
- `runs/`: the table of runs and a record of each run that decided something.
- `tb/README.rst` and `tests/cases/README.rst`: the testbench runs and the generated cases.

## Building and testing

The test command, which CI runs on every landing, is

    make test

It runs the reference model's unit tests, checks that the generated cases match the model, runs the sign-off command's lock, design, bench, coverage and mutant checks, takes the design through synthesis, floorplan, grid, scan and placement, proves the placed netlist equal to the RTL, runs the early constraint check on the placed DEF and holds the placement to the floorplan and scan targets. It prints one line per check and a closing count.

`make backend` continues to the clock tree, routing, the final views and the GDS. `make checks` runs the project's own checks on the final netlist (scan shift, four-state reset, power of three workloads, static drop, latency, utilization). `make signoff` does all of it from a clean checkout and then runs the whole sign-off command. `make handoff` writes the hand-off views into `build/handoff`.

Outputs go to `build/`, which may be a link to a cache folder. Every result is rebuilt from committed files, and a stage is redone when the content of its inputs changes.

## Tools

The project needs the `signoff` command (the sign-off), the synthesis, layout, simulation and equivalence tools named with their versions in `tools/README.rst`, OpenROAD and KLayout for pictures and the GDS merge, Verilator, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. Every command line of the four team tools is in `tools/`.
