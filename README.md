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
device. On this machine `.ci/run` passed in 34.6 minutes on a clean clone of commit `0617e5e`,
beside a netlist smoke run (30.1 minutes for `59e1573` beside a full-size layout run), over
the twenty minutes that we aim at (24.3 minutes on an idle machine for `1bcadfe`). The time
of each step was not measured. The top-level runner takes up to six simulations at once, and
each planted fault runs its unit's testbench in Verilator first and the top-level short set
only when that passes. The protocol
models run outside CI with `make model` (Debian package `rumur`), and `make ooc-table` times
every unit of `flow/ooc_units.csv` alone at both grades. Full-size runs are outside CI as well:

    make release

which synthesizes, places and routes on the committed seed and three others side by side, checks
timing, hold and every clock crossing, packs the bitstream and writes a run record.

## Status

Test figures come from the tests of the commits named with them, as `doc/verification.rst`
records them, and full-size figures from the commit that each run record names. The head's
RTL is that of `b27c878`, placed and routed in `runs/2026-12-22-lost-type-messages/`.

### Met

- Bit-exact model of every rounding step and of the readout fragments, with 369 tests written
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
  buffer, fragment builder, fragment FIFO, BUSY), register file with the settings, BCR_VALUE
  and status crossings, Ethernet port (RGMII, MAC, ARP, ICMP echo, IPv4, UDP, register
  protocol, readout datagrams) and flash controller. Lint passes on the whole design.
- The complete design places and routes on the device at grade 8: seeds 1, 2 and 3 of the
  static placer on `b27c878` (seed 4 stopped in router1). On the committed seed 1 and on
  seed 2 every clock except proc meets its constraint, eth with 0.225 and 0.539 ns to spare;
  hold slack is positive on all three (worst 0.304 ns), every clock crossing of the design
  has its row in `constraints/crossings.csv` and meets its bound in the routed delays on
  seed 1, the block RAM output registers are in place, and the routed configuration packs
  with `ecppack` (`runs/2026-12-22-lost-type-messages/`). The crossing rows are also checked on the
  synthesized netlist in CI (`make crossings`, 28 rows).
- Board-level testbench at the pins: every record ends exactly 1000 ns after its event's
  bunch-clock edge. A network host on the RGMII pins writes the registers and reads them back,
  and every readout datagram is compared word for word with the readout model, in
  zero-suppressed and raw mode, with the readout port closed until the fragment FIFO fills and
  BUSY rises. Each of the proc, eth and bunch domains is reset alone in mid-traffic with a
  register access in the first cycle after the release, and the free schedule after a proc
  reset is swept over all 24 crossings of the link frame, by a main PLL unlock and by RESET
  bit 1. Further scenarios walk the whole register map, the register protocol's dropped
  frames, MDIO against a clause 22 PHY model and the flash commands against a SPI flash
  model, and the review cases T1, T2, T6 and T11 run as events of their own. A scenario acts
  as the PHY around a PHY_CONTROL reset, and one flips READOUT_PORT under readout traffic.
  Two scenarios lose the first 66 trigger type messages to parity errors or send none, and
  every own accept must still be read out. The short set passes 2,853 of 2,853 results in the
  CI runs of `59e1573` and `0617e5e`, and Verilator `--all` passed 5,020 of 5,020 on `59e1573`
  (`doc/verification.rst`).
- The short set covers 96.1% of the RTL's lines (3,445 of 3,586, `make coverage` on
  `dfaa7f4`), against the 90% asked for; most missed lines are constant functions that only
  elaboration runs (the per-file table in `doc/verification.rst` is of `54fbd74`).
- The smoke test passes on the synthesized netlist (`make smoke`, `tb_traffic` in Verilator
  with the yosys cell models, 8 of 8 records on the RTL of `b27c878` with the block RAM model
  of `0617e5e`); it is outside CI because the Verilator build of the netlist takes 22 to 30
  minutes.
- A link whose tower data repeat the marker and link number in every frame still locks, after
  power-up and after a group reset, and the tests that came with the receive, register and
  handshake mends fail on the RTL before them (`runs/2026-12-22-fault-mends/`).
- Full-length readout run at the stated rates (`runs/2026-12-21-readout-rate/`): one event per
  24 crossings, own accepts on every event at the longest accept latency with every tower
  non-zero, Ethernet at line rate, BUSY asserted and released at its levels; 44 of 44
  fragments equal the model's.
- Unit testbenches, each run in Verilator and Icarus and each with checks seen to fail on
  planted faults: receive path (34 checks), seed finder (38 runs, 22 faults), gather (22, with
  an exhaustive test of the masked pair adder and the unused store words), record unit (44),
  readout (48, with an ECR one cycle before, in and after a commit, lost and missing trigger
  type messages and the edge of the own-flag window), Ethernet port (61, with
  the readout port written 0 in each cycle around the grant, the fragment flush and a held
  datagram through a proc reset), register file and control (67, with the PHY reset request
  to the eth cycle, the MDIO link check and the address refusals), and the settings,
  BCR_VALUE and status links alone (16). The tests of each register-bus mend fail on the RTL
  before it (`runs/2026-12-22-register-bus-mends/`), and so do those of the trigger type
  mend (`runs/2026-12-22-lost-type-messages/`).
- Restructures for timing are proved equal to the module before them with
  `scripts/equiv_rtl.sh` (yosys equivalence, register for register).
- Planted faults of `tests/mutations/table.csv`: rows 1, 3, 7 to 13 are caught, row 3 in
  the constraints. Row 4 is shown equivalent and row 12 was drawn in its place. Row 6 left the
  table when the late-fail restructure (`1a5d46c`, since reverted) removed its line, and row
  13 was drawn in its place.
- Top level with every port on its ball and I/O standard, checked against the Trellis iodb by
  `scripts/check_pinplan.py`.
- Each external interface has a pin timing budget with its assumed figures marked: the tower
  links, the timing line and the output lanes in `doc/microarchitecture/pin_timing.rst`, the
  RGMII port in `doc/microarchitecture/ethernet.rst`.
- The register bus and fragment FIFO protocols are model-checked (`make model`, four Murphi
  models).

### Open

- Timing closure at full size is not reached: proc reaches 79.7 MHz on the committed seed and
  83.1 and 76.6 MHz on seeds 2 and 3 against 120 (`b27c878`). Eth meets 125 MHz on seeds 1
  and 2 and misses on seed 3 by 0.017 ns (124.7 MHz), on the register bus's path from the
  request address through the register file's decode into the settings transfer; a register
  stage in that decode is not yet made. The flash buffer path that missed on seed 3 of
  `793ab4e` is registered (`6bb13c1`). The seed finder holds most of the failing proc
  endpoints, and its cycle-81 rank, spread over a third of the die, is the worst path on
  every seed. Router1 stalled on seed 4 of `b27c878`, one seed of `e282894` and one of
  `1a5d46c`.
- Out of context at grade 8 the seed finder reaches 96.8 to 105.3 MHz (`2d3c83c`), the gather
  127.8 MHz (`e282894`), the record unit 150.6 MHz (`b928625`) and the readout 132.2 to
  135.0 MHz (`b27c878`)
  against the 160 MHz aim; the Ethernet port and register file meet 167 MHz. At grade 7 the
  seed finder reaches 90.6 to 92.4, the gather 111.3 and the record unit 123.0 MHz against
  133 MHz.
- `tb_reset_eth` misses its eth placement check in Icarus, because the PLL model releases eth
  8 ns later there than in Verilator (`doc/verification.rst`).
- Release 2 (grade 7, 100 MHz) is not built; the main path has its stage count.
- CI took 34.6 minutes on a clean clone of `0617e5e` beside a netlist smoke run, against the
  twenty minutes that we aim at.

### Known issues

| Item | Reason |
|---|---|
| CRC errors found after the seed search | A late CRC error cannot remove the row from the seed search within the latency. Candidates in and next to the row are dropped, and with them the other maxima of their 4x4 blocks; 48% of events with such an error at a pileup mean of 1 still differ from the zeroed event (`runs/2026-12-21-model-blocks/`, specification, Known deviations). |
| Area in the record | The ten-tick record carries a jet's area as its seed eta, not as a field, because an area field needs an eleventh tick that leaves the second release below its 10 ns margin (specification, Area in the record). |
| Timing not closed | Proc 76.6 to 83.1 MHz against 120 on the routed design, 79.7 MHz on the committed seed, and eth 124.7 MHz on seed 3 (`runs/2026-12-22-lost-type-messages/`). See Open above. |
| Unchecked PHY registers | `MDIO_ACCESS` refuses only the writes to registers 0, 4 and 9 that stop the link on every PHY. A write to a vendor register (16 to 31) or through the MMD registers can still stop the link, and then only an eth reset or a power cycle brings the bus back. The PHY part is not chosen, so those registers are not known. |
| Main image without a register bus | A main image that passes the configuration check but cannot answer requests is not replaced by the fallback; a power cycle is needed. No boot watchdog is built. |
| Readout into a PHY in reset | Readout datagrams sent while the PHY is in reset or without link are lost and counted as sent (doc/interface.rst). |
| Seed finder clock | Five structures of the candidate list and its tail have missed 120 MHz out of context, and so has a smaller form of the best of them. It reaches 96.8 to 105.3 MHz at grade 8 and 90.6 to 92.4 MHz at grade 7 (`2d3c83c`), limited by the slot adder and decode into the 26-way seed multiplexer of cycle 82 (doc/microarchitecture/seed_finder.rst). On the routed design its worst path is the late-fail verdict of cycle 81, which crosses the die from the link alignment into the rank, whose own logic is spread over a third of the die (11.0 of 13.3 ns routing). Loading the verdict register from a register, so that the placer could move it, did not move it and was reverted (`runs/2026-12-22-full-size-fifo-and-late-fail/`). |
| Accept queue guard | A full 64-entry accept queue still refuses an own accept, which the specification's causes for an ignored accept do not include. It needs 64 own events taken and not yet committed, so the central trigger would have to ignore BUSY; lost or missing trigger type messages do not fill it (doc/microarchitecture/readout.rst). |
| Type messages beyond the own flags | The board keeps whether an accept was own for the last 16,384 accepts of an ECR period. When more than 16,384 accepts lie at or after a type message's number, which takes some 16,000 lost messages in one period, the message of a foreign accept counts in `TTYPE_LATE_COUNT` instead of being consumed silently. A flag for every L1ID of a period would need 16.8 Mbit against the device's 3.74 Mbit of block RAM (specification, Trigger type). |
| Resource estimates exceeded | In LUT4 plus two per CCU2C: seed finder 17,519 against 6,500, gather with the store 19,184 against 13,800, record unit 5,508 with 13 multipliers against 2,500 and 2, readout 5,892 against 4,500, Ethernet port and register file 5,030 against 3,000 (synthesis of `e282894`). The receive path takes 6,929 LUT4 of its 7,000 (`2999df2`). |
| Lock time of dense marker patterns | A link locks within twelve frames when the tower data give at most four false marker finds after a clock return or group reset, and three on a running clock (specification, Lock and loss). Each further find costs a frame, so tower data that match at many places take longer: 0xB0 in every tower of one link locked after 35 frames. |
| Tower link sampling margin | The links' fixed input delay must match the insertion delay of the receive edge clock to within 0.32 ns, and no figure of ours gives that delay, so the margin of the tower links is unknown (doc/microarchitecture/pin_timing.rst). |
| Review cases at the unit level only | Data at the unused store addresses (T14) is tested in the gather bench only, and the cut rows of S2 and S4 stay in the seed finder bench, because the top-level testbench sends a missing word as zeros on a running clock (doc/design_review.rst). |
| Counter clear's second snapshot | The unit test of R24 fails on a copy without the snapshot wait, but a copy that waits for one snapshot instead of two passes it, because the next snapshot has always arrived by the earliest read (doc/design_review.rst). |
| Two models of the PHY and the flash | The register file's unit bench and the top-level testbench each have their own MDIO PHY and SPI flash model (`tests/units/control/`, `sim/tb/`). |
| Fallback boot | The flash layout and the ecpmulti image follow our reading of the ECP5 sysCONFIG Usage Guide (Dual Boot and Multi-Boot); it is not checked on a board, and ecpmulti's golden-image option fails here. |
| RGMII timing | The PHY's internal delays are assumed in both directions and the receive budget leaves 0.1 ns (doc/microarchitecture/ethernet.rst). |
| Receive group 3 in bank 2 | The plan put it in bank 3, but each CLKDIVF takes one edge-clock index and nextpnr gave both right-side groups ECLK0 (doc/pinplan.rst, review finding R14). Bank 3 is unused. |
| Primitive behaviour | The gearbox bit order, latencies and the DELAYF step in `sim/ecp5/` are our reading of the primitives, not checked against vendor documents or hardware. The gather's masked pair adder relies on the CCU2C generate term of the yosys cell library (doc/microarchitecture/store_gather.rst). |
