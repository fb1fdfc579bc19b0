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
device. On this machine, shared with other runs, `.ci/run` passed in 55.6 minutes on a clean clone of
commit `961e2bd`, well over the twenty minutes that we aim at; the planted faults, each of which
runs the top-level short set and its unit's testbench, take about half of it. The protocol
models run outside CI with `make model` (Debian package `rumur`), and `make ooc-table` times
every unit of `flow/ooc_units.csv` alone at both grades. Full-size runs are outside CI as well:

    make release

which synthesizes, places and routes on the committed seed and three others side by side, checks
timing, hold and every clock crossing, packs the bitstream and writes a run record.

## Status

Test figures come from the tests of the head commit, as `doc/verification.rst` records them,
and full-size figures from the commit that each run record names. The main path was re-planned
to the second release's stage count (specification, Second release), and the readout, register
file, Ethernet port and flash controller were built since the first full-size run (commit
`8572df5`, `runs/2026-12-20-full-size-grade8/`), whose figures describe an older design.

### Met

- Bit-exact model of every rounding step and of the readout fragments, with 321 tests written
  from the specification (`tests/model/`), including the ten-tick record and the review cases
  S2 and S4.
- Efficiency, resolution and the late-CRC measure from the model
  (`runs/2026-12-20-model-physics/`).
- Re-planned main path: seeds in cycle 83, four gather windows per cycle, density in 95, header
  in 96 and payload in 99, 21 stages from the read of word 67 to the header and 24 to the
  payload. The second-release budget closes with at least 10.7 ns at every record tick, counted
  with the handover's write and read edges and an assumed 1.0 ns write-to-read time. The
  re-plan was reviewed on concrete cases (doc/design_review.rst, S1 to S5 and T1 to T15).
- Every unit is built and in the top level: receive path, timing receiver and scheduler, seed
  finder, store and gather, record unit and lanes, readout (accept pipeline, event ring and
  buffer, fragment builder, fragment FIFO, BUSY), register file with the settings and status
  crossings, Ethernet port (RGMII, MAC, ARP, ICMP echo, IPv4, UDP, register protocol, readout
  datagrams) and flash controller. Lint passes on the whole design (commit `3fedc1e`).
- Board-level testbench at the pins: every record ends exactly 1000 ns after its event's
  bunch-clock edge. A network host on the RGMII pins writes the registers and reads them back,
  and every readout datagram is compared word for word with the readout model, in
  zero-suppressed mode (24 of 24 fragments) and raw mode (22 of 22), with the readout port
  closed until the fragment FIFO fills and BUSY rises. The Verilator short set passes 572 of
  572 results (`doc/verification.rst`).
- Unit testbenches, each run in Verilator and Icarus and each with checks seen to fail on
  planted faults: receive path, seed finder (11, both column cadences), gather (12), record
  unit (43), readout (26), Ethernet port (49), register file and control (40). The tests of
  the specification's table for the readout and control units fail on the faults it names
  (`faults.sh` in `tests/units/readout`, `eth` and `control`).
- Planted faults of `tests/mutations/table.csv`: rows 1, 3, 6, 7, 8, 9, 10 and 11 are caught;
  row 4 is shown equivalent and row 12 was drawn in its place.
- Top level with every port on its ball and I/O standard, checked against the Trellis iodb by
  `scripts/check_pinplan.py`.
- The register bus and fragment FIFO protocols are model-checked (`make model`, four Murphi
  models).

### Open

- Timing closure at full size is not reached. Out of context at grade 8 the seed finder
  reaches 51.7 MHz (its one-cycle list merge in the tail), the gather 129.4 MHz, the record
  unit 129.6 MHz and the readout 146 to 153 MHz against the 160 MHz aim; the Ethernet port and
  register file meet 167 MHz. The whole design fills 91% of the device's logic after packing,
  because the seed finder grew to about 31,400 cells. A tree merge of the seed finder's tail
  was built and measured at 59.6 MHz and 40,328 cells and not installed
  (`runs/2026-12-21-full-size-grade8/`).
- The full-size run of the integrated design is recorded in `runs/2026-12-21-full-size-grade8/`.
- The full-length readout rate run fails against the model: 32 of 44 fragments match, because
  the readout unit ignores own accepts beyond 32 outstanding and frees buffer slots later than
  the model (`runs/2026-12-21-readout-rate/`). In zero-suppressed mode BUSY rises 10.3 us after
  the model's word count passes its level (`tb_readout_zs_busy`). Both tests stay in `--all`
  as listed misses.
- The readout tests at the top level have run in Verilator only.
- Line coverage of the testbench and the smoke test on the synthesized netlist are not measured
  yet.
- Release 2 (grade 7, 100 MHz) is not built; the main path has its stage count.

### Known issues

| Item | Reason |
|---|---|
| CRC errors found after the seed search | A late CRC error cannot remove the row from the seed search within the latency. Candidates in and next to the row are dropped; 45% of events with such an error at a pileup mean of 1 still differ from the zeroed event (specification, Known deviations). |
| Area in the record | The ten-tick record carries a jet's area as its seed eta, not as a field, because an area field needs an eleventh tick that leaves the second release below its 10 ns margin (specification, Area in the record). |
| Timing not closed | See Open above and the run records. |
| Resource estimates exceeded | Seed finder about 28,000 LUT4 equivalents against 6,500, gather about 19,400 against 12,000, record unit about 5,400 with 13 multipliers against 2,500 and 2, readout about 4,800 against 4,500, Ethernet port and register file about 5,100 against 3,000 (synthesis of commit `3fedc1e`). |
| Review cases not yet separate events | The two-tower wrap case (T1), a 255 tower in a failed row inside a kept disc (T2), a uniform event of 255 in the gather (T6), seventeen candidates with five dropped (T11) and data at the unused store addresses (T14) are not yet events of their own (doc/design_review.rst). |
| RTL cases not driven | A main PLL unlock at the top level, the proc reset in the exact cycle of R22, the two-snapshot wait of the counter clear (R24, whose RTL test does not fail without it) and an ECR in exactly the cycle of a commit (R25). |
| Fallback boot | The flash layout and the ecpmulti image follow our reading of the ECP5 sysCONFIG Usage Guide (Dual Boot and Multi-Boot); it is not checked on a board, and ecpmulti's golden-image option fails here. |
| RGMII timing | The PHY's internal delays are assumed in both directions and the receive budget leaves 0.1 ns (doc/microarchitecture/ethernet.rst). |
| Receive group 3 in bank 2 | The plan put it in bank 3, but each CLKDIVF takes one edge-clock index and nextpnr gave both right-side groups ECLK0 (doc/pinplan.rst, review finding R14). Bank 3 is unused. |
| Primitive behaviour | The gearbox bit order, latencies and the DELAYF step in `sim/ecp5/` are our reading of the primitives, not checked against vendor documents or hardware. |
