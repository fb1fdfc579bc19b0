# Jet finder board firmware

Firmware of one of the 24 time-multiplexed processors of a calorimeter trigger, for the Lattice
LFE5U-85F (grade 8, CABGA381). Every 24 bunch crossings the board receives one whole event of
640 coarse towers on twenty 480 Mb/s LVDS links, finds up to twelve large-radius jets with a
circular 81-tower disc, subtracts the pileup energy density times each jet's area, ranks the
jets and sends them to the global trigger on ten 480 Mb/s lanes, exactly 40 crossings
(1000 ns) after the event started to arrive.

The behaviour is defined by `doc/specification.rst` and by the bit-exact Python model in
`model/jfmodel`, which was written first. Efficiency and resolution figures come from the
model alone (`runs/2026-12-20-model-physics/`).

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, unit interfaces, pin plan, interface, design review, verification plan, microarchitecture notes |
| `model/` | reference model (`python3 -m jfmodel` with `PYTHONPATH=model`) |
| `rtl/` | Verilog of the board, top module `jf_top` |
| `constraints/` | pin plan (`pinplan.csv`), the LPF generated from it, crossing bounds |
| `sim/` | behavioural models of the ECP5 primitives, top-level testbench |
| `tests/` | model tests, unit testbenches, flow tests, case files (`tests/cases/`) |
| `flow/`, `scripts/` | synthesis, place and route, report parsing and checks |
| `runs/` | records of the runs that decided something |

## Build and test

The CI test command is

    make test

It runs the model tests, the flow tests, Verilator lint, the unit testbenches, the short
top-level testbench set and the planted faults of `tests/mutations/table.csv`. `.ci/run` installs
what it needs and then runs `make test`, synthesis of the whole design and packing for the
device. On this machine, shared with two place-and-route runs, `.ci/run` passed in 50.7 minutes
on a clean clone of commit `61ae2fa`, well over the twenty minutes that we aim at. The time of
each step was not measured. Each planted fault now runs its unit's testbench in Verilator
first and the top-level short set only when that passes. The protocol
models run outside CI with `make model` (Debian package `rumur`), and `make ooc-table` times
every unit of `flow/ooc_units.csv` alone at both grades. Full-size runs are outside CI as well:

    make release

which synthesizes, places and routes on the committed seed and three others side by side, checks
timing, hold and every clock crossing, packs the bitstream and writes a run record.

## Status

Test figures come from the tests of the head commit, as `doc/verification.rst` records them,
and full-size figures from the commit that each run record names. Since the last full-size
run of the complete design (commit `09734a8`, `runs/2026-12-21-full-size-blocks/`) the seed
finder has changed again (`cac1f67`), so those figures describe the design one step before
the head.

### Met

- Bit-exact model of every rounding step and of the readout fragments, with 361 tests written
  from the specification (`tests/model/`), including the ten-tick record, the block rule of
  the candidate list and the review cases S2 and S4.
- Efficiency, resolution and the late-CRC measure from the model
  (`runs/2026-12-20-model-physics/`), and their change under the block rule
  (`runs/2026-12-21-model-blocks/`): turn-on points move by less than the bin error.
- Re-planned main path: seeds in cycle 83, four gather windows per cycle, density in 95, header
  in 96 and payload in 99, 21 stages from the read of word 67 to the header and 24 to the
  payload. The second-release budget closes with at least 10.7 ns at every record tick, counted
  with the handover's write and read edges and an assumed 1.0 ns write-to-read time. The
  re-plan and the block rule were reviewed on concrete cases (doc/design_review.rst, S1 to S5,
  T1 to T15, Q1 to Q8).
- Every unit is built and in the top level: receive path, timing receiver and scheduler, seed
  finder, store and gather, record unit and lanes, readout (accept pipeline, event ring and
  buffer, fragment builder, fragment FIFO, BUSY), register file with the settings and status
  crossings, Ethernet port (RGMII, MAC, ARP, ICMP echo, IPv4, UDP, register protocol, readout
  datagrams) and flash controller. Lint passes on the whole design.
- Board-level testbench at the pins: every record ends exactly 1000 ns after its event's
  bunch-clock edge. A network host on the RGMII pins writes the registers and reads them back,
  and every readout datagram is compared word for word with the readout model, in
  zero-suppressed and raw mode, with the readout port closed until the fragment FIFO fills and
  BUSY rises. Each of the proc, eth and bunch domains is reset alone in mid-traffic with a
  register access in the first cycle after the release. Verilator `--all` passes 1,308 of
  1,308 results on the RTL of `fc9cd57`, and the short set passes 898 of 898 on `61ae2fa`
  (`doc/verification.rst`).
- Full-length readout run at the stated rates (`runs/2026-12-21-readout-rate/`): one event per
  24 crossings, own accepts on every event at the longest accept latency with every tower
  non-zero, Ethernet at line rate, BUSY asserted and released at its levels; 44 of 44
  fragments equal the model's.
- Unit testbenches, each run in Verilator and Icarus and each with checks seen to fail on
  planted faults: receive path, seed finder (33 runs, both column cadences, 17 faults),
  gather (17), record unit (44), readout (32, 10 named faults), Ethernet port (49), register
  file and control (40).
- Planted faults of `tests/mutations/table.csv`: rows 1, 3, 6, 7, 8, 9, 10 and 11 are caught;
  row 4 is shown equivalent and row 12 was drawn in its place.
- Top level with every port on its ball and I/O standard, checked against the Trellis iodb by
  `scripts/check_pinplan.py`.
- The register bus and fragment FIFO protocols are model-checked (`make model`, four Murphi
  models).

### Open

- Timing closure at full size is not reached, and the complete design has not been routed.
  At commit `09734a8` it fills 84% of the logic, only one of four seeds placed, the heap
  placer cannot legalise the gather's window registers, and nextpnr estimated proc at
  39.9 MHz after placement (`runs/2026-12-21-full-size-blocks/`).
- Out of context at grade 8 the seed finder reaches 98.4 MHz (its cycle-81 rank of 26
  sources), the gather 129.4 MHz, the record unit 147.5 MHz and the readout 135 to 139 MHz
  against the 160 MHz aim; the Ethernet port and register file meet 167 MHz. At grade 7 the
  seed finder reaches 87.5, the gather 112.1 and the record unit 126.3 MHz against 133 MHz.
- `tb_reset_eth` misses its eth placement check in Icarus, because the PLL model releases eth
  8 ns later there than in Verilator (`doc/verification.rst`).
- Line coverage of the testbench and the smoke test on the synthesized netlist are not measured
  yet.
- Release 2 (grade 7, 100 MHz) is not built; the main path has its stage count.

### Known issues

| Item | Reason |
|---|---|
| CRC errors found after the seed search | A late CRC error cannot remove the row from the seed search within the latency. Candidates in and next to the row are dropped, and with them the other maxima of their 4x4 blocks; 48% of events with such an error at a pileup mean of 1 still differ from the zeroed event (`runs/2026-12-21-model-blocks/`, specification, Known deviations). |
| Area in the record | The ten-tick record carries a jet's area as its seed eta, not as a field, because an area field needs an eleventh tick that leaves the second release below its 10 ns margin (specification, Area in the record). |
| Timing not closed | See Open above and the run records. |
| Seed finder clock | Five structures of the candidate list and its tail have missed 120 MHz out of context. The best, one candidate per 4x4 block with a rank of the two tail quads, reaches 98.4 MHz at grade 8 and 87.5 MHz at grade 7 (`cac1f67`); its limit is the cycle-81 drop and count of up to 25 sources, three quarters of it routing (doc/microarchitecture/seed_finder.rst). |
| Accept queue guard | A full 64-entry accept queue still refuses an own accept, which the specification's causes for an ignored accept do not include. It needs more than 64 accepts outstanding, so the central trigger would have to ignore BUSY (doc/microarchitecture/readout.rst). |
| Resource estimates exceeded | Seed finder 20,630 LUT4 equivalents against 6,500, gather with the store 19,404 against 13,800, record unit 5,514 with 13 multipliers against 2,500 and 2, readout 5,644 against 4,500, Ethernet port and register file 5,928 against 3,000 (synthesis of commit `09734a8`, `runs/2026-12-21-full-size-blocks/`). |
| Review cases not yet separate events | The two-tower wrap case (T1), a 255 tower in a failed row inside a kept disc (T2), a uniform event of 255 in the gather (T6) and data at the unused store addresses (T14) are not yet events of their own; seventeen candidates with five dropped (T11) is a model test but not an RTL event (doc/design_review.rst). |
| RTL cases not driven | A main PLL unlock at the top level, the proc reset in the exact cycle of R22, the two-snapshot wait of the counter clear (R24, whose RTL test does not fail without it) and an ECR in exactly the cycle of a commit (R25). |
| Fallback boot | The flash layout and the ecpmulti image follow our reading of the ECP5 sysCONFIG Usage Guide (Dual Boot and Multi-Boot); it is not checked on a board, and ecpmulti's golden-image option fails here. |
| RGMII timing | The PHY's internal delays are assumed in both directions and the receive budget leaves 0.1 ns (doc/microarchitecture/ethernet.rst). |
| Receive group 3 in bank 2 | The plan put it in bank 3, but each CLKDIVF takes one edge-clock index and nextpnr gave both right-side groups ECLK0 (doc/pinplan.rst, review finding R14). Bank 3 is unused. |
| Primitive behaviour | The gearbox bit order, latencies and the DELAYF step in `sim/ecp5/` are our reading of the primitives, not checked against vendor documents or hardware. |
