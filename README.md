# Aracaju-STAP

Aracaju-STAP is the space-time adaptive interference canceller of the radar
processor, between the range FFT and the Doppler and CFAR block. Four receive
channels arrive as complex samples on a valid/ready stream, the previous
chirp is kept in eight two-port SRAMs, a folded QR-decomposition RLS array
trains on the range bins that the register map marks, and a multiply-accumulate
cancels the reference channel of every bin against the other seven samples
of its space-time snapshot. It is one flat block, `stap_top`, in IHP SG13G2
with ten SRAM macros, to be signed off at 136 MHz and raised to 142 MHz by
timing ECO rounds.

![routed block](runs/routed.png)

## Status

The RTL is complete at full size and frozen at commit 7809d0a, with the
outline fixed at RTL freeze (core 2,602 x 1,735 um, specification, Floorplan).
The flow takes it from synthesis to GDS, and the first full `signoff run`
on the routed database (run 05, on the 2,570 x 1,715 um core used before the
freeze) ends in SIGNOFF FAIL on setup, electrical limits, clock skew and the
RTL comparison. DRC and LVS are clean. Every miss stands in `signoff/pending` with
its figure. The block is not signed off. Figures below come from run 05 on
commit fb3ee62 (RTL of 7809d0a) unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 4,096 cycles per chirp | 4,096 (`bench_chirp_cycles`) | `signoff`, bench, workload run |
| cancellation depth, one interferer | at least 30 dB | 38.11 dB or more, chirps 4 to 9 | bench run `depth` |
| bench on RTL and on both netlists | 12 runs pass | 12 of 12 on RTL, synthesized and final netlists | `signoff` bench, gatesim |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | `signoff` mutants |
| coverage | 90% of lines and branches | 99.9% lines, 99.5% branches | `signoff` coverage |
| equivalence, final netlist against synthesis and RTL | proved | against synthesis proved; against the RTL 815 of 9,597 registers not shown equal (34 differ, the rest unmatched or undecided), partly traced to register-array naming | run 05, `signoff` equiv, rtl |
| cells | about 31,000 planned; the specification's size limit of 62,000 | 57,599 logic cells in the synthesized netlist, buffers and ties aside (size check passes); 1.407 mm2 of standard cells after routing | run 05, `signoff` size |
| utilization, cells and macros over the core | 53% | 53.6% after routing on the 2,570 x 1,715 um core, over; 52.4% of the frozen core | run 05, `make check-utilization` |
| setup at 136 MHz, slow corner, routed | WNS >= 0 | -0.340 ns on 11 endpoints (func), -0.191 ns on 1 (shift) | run 05, `signoff` slack |
| hold, every corner and mode | WNS >= 0 | met | run 05, `signoff` slack |
| setup at 142 MHz, flow's extracted report | reported | -0.189 ns (TNS -0.843 ns) | run 05, `flow/final.tcl` |
| clock insertion delay | at most 3.0 ns | 2.284 ns at most, slow corner | run 05, `make check-insertion` |
| idle power | at most 15% of full load | 0.906 mW, 1.2% of 75.8 mW at full load | run 05, `make check-idle-power` |
| static IR drop | at most 3% per rail | 0.08% on VDD, 0.19% on VSS, fed at TopMetal2 strap crossings every 150 um for each net | run 05, `signoff` ir |
| scan shift through every chain | 8 chains pass | 8 of 8 (9,587 flops, longest 1,353) | run 05, `make check-scan` |
| no unknown control output after reset | none | 0 unknowns | `make check-four-state` |
| TopMetal2 shapes | none | 0 shapes | run 05, `make check-topmetal2` |
| DRC, LVS | clean | DRC clean with the kit's decks and extra rules (density not checked), LVS clean (11 of 11) | run 05, `signoff` drc, lvs |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL | run 05 |

This block has one level, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed: the specification (`doc/`), the bit-exact reference model and its
vectors (`model/`, `tests/cases/`), the full RTL (`rtl/`, frozen), the
self-checking testbench (`tb/`), constraints for the func and shift modes
(`constraints/`), the flow from synthesis to GDS (`flow/`) with scan
replacement and stitching, a scripted clock trunk and antenna repair, and
the project's own checks (`scripts/`, `checks.mk`).

Open, each with its figure in `signoff/pending`:

- Setup at 136 MHz misses by 0.340 ns on 11 endpoints of the boundary
  processor's operand registers, and by 0.191 ns on one register-port
  crossing in shift mode. Hold is met.
- Slew (80 SRAM data and mask inputs, worst 0.996 ns against 0.595 ns),
  capacitance (25 capture flops, worst 368 fF against 300 fF) and fanout
  (5 clock tree root buffers with 16 loads) miss. The flow repairs them on
  estimated parasitics only.
- The clk port registers spread 1.16 ns against 0.5 ns, because the
  ungated ones sit on the short branch at the pin, and one clock pin's slew
  is 169 ps against 150 ps.
- The rtl check does not prove the final netlist equal to the RTL (815
  registers). The netlist is proved equal to the synthesized one, and the
  bench passes on both netlists.
- Cells and macros take 53.6% of the 2,570 x 1,715 um core after routing.
  The outline is now fixed at 2,602 x 1,735 um, which no run has used yet.
- Two interface flops lie outside their channel after detailed placement.
- The local clock levels take up to 0.90 ns against their 0.55 ns budget,
  though the total of 2.28 ns is within 3.0 ns, and the chirp group's root
  gate enable still crosses the core (worst path of run 04).
- The drc check does not check density.
- The 142 MHz ECO rounds and the timing views for chip integration are not
  done.
- Two mutants survive (a read-select qualifier in the R store and the weight
  group's clock-gate enable held open); both change only idle toggling, as
  `doc/verification.rst` explains.

## Using it
## Using it

The project needs the `signoff` command installed on the machine, which is
the project's sign-off; only `SIGNOFF PASS` from it counts as signed off. It
also uses Yosys (with `read_slang`), OpenROAD, Verilator, Python 3 with
NumPy and pytest, the IHP SG13G2 kit in `$PDK_ROOT` and the flow platform in
`$FLOW_HOME`.

Make `build` a link to a folder outside the checkout (for example under
`/var/cache`) before a long run. The test command, which CI runs, is

    make ci

It runs the model's unit tests and checks the committed vectors against the
model, runs `signoff run signoff/stap.toml --only lock,design,bench,mutants,coverage`,
and runs the flow through global placement followed by its constraint,
macro and supply checks (`flow/check.tcl`), the floorplan and scan check
(`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed
database. Other targets: `make flow` (to detailed placement), `make gds`
(to `build/flow/6_final.gds`, about two hours at 8 threads), `make -k checks`
(the project's own checks on `build/flow/6_final.odb`), `make ir-sources`
(the IR-drop feed points, `signoff/stap.sources.toml`), `make image`, and
`python3 model/gen_cases.py` (regenerates `tests/cases`). The full sign-off
is `signoff run signoff/stap.toml` after `make gds`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, design review, verification plan, vector format, integration notes |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model, vector generator and their tests |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | one SDC per mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and records |
