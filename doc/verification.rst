Board-level verification
========================

The top-level testbench drives ``jf_top`` only at its pins and compares every output record
with the vector files of the reference model. It reads nothing inside the design except the
outputs of three reset synchronizers, which only show where the accesses of the reset tests
fell (see Domain resets), and the flash clock, which leaves on the configuration clock pin
through USRMCLK and so is taken from the net that the primitive model keeps for that pin. The bunch clock, the timing line, the twenty tower links and their
four forwarded clocks are generated from one time base, and a monitor recovers the ticks from
the ten output lanes, checks the idle words between records, compares the eleven ticks of
every record and measures when its last bit ends. A network host on the RGMII pins sets the registers, reads them back and receives
the readout datagrams, whose fragments are compared word for word with the readout model. The
ECP5 primitives of the design run as the behavioural models of ``sim/ecp5``.

Verilator (``--binary --timing``) runs every test. Icarus (``-g2012``) runs the same sources
for the four-state check, and has also run the readout and reset tests (see Run times). Both
use a time precision of 1 fs in the testbench, so the bench itself adds no rounding that
matters against the latency tolerance.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``sim/tb/tb_pkg.sv``
     - time base, plan and vector file readers, CRC-16, the frame sent on each link
   * - ``sim/tb/timing_tx.sv``
     - bunch clock and timing line
   * - ``sim/tb/link_tx.sv``
     - one receive group: forwarded clock and five links
   * - ``sim/tb/record_monitor.sv``
     - tick recovery, idle check, record compare, latency
   * - ``sim/tb/rgmii_host.sv``
     - network host on the RGMII pins: register requests, echo requests, frame checks,
       readout datagrams
   * - ``sim/tb/mdio_phy.sv``
     - PHY at address 1 on MDC and MDIO: clause 22 frames, line timing, register contents
   * - ``sim/tb/spi_flash.sv``
     - SPI flash on the flash pins: the commands of the controller, timing, page contents
   * - ``sim/tb/tb_top.sv``
     - pins, oscillators, four-state check, end of run
   * - ``sim/tb/jf_standin.sv``
     - loopback stand-in for ``jf_top``, used to prove the bench alone
   * - ``sim/tb/run.py``
     - builds the stimulus, runs the model and the simulators, reports
   * - ``sim/tb/scenarios/*.scn``
     - the tests: cases, clock settings, skews, clock stops, messages, registers, accepts,
       domain resets, false markers, link moves, realignments, register checks
   * - ``sim/tb/readout_cases.py``
     - generator of ``tests/cases/tb_readout_mix.case`` and ``tb_readout_rate.case``

Time base
~~~~~~~~~

Every edge comes from one smooth function of the crossing number ``x``,

``B(x) = 10 ns + 25 ns * x + A * sin(2 pi x / N)``

where ``A`` and ``N`` set the drift of the bunch clock. Crossing ``n`` rises at ``B(n)`` and
falls at ``B(n + 0.5)``. A link bit ``m`` of group ``g`` starts at ``B(m / 12)`` plus the
group's phase, which drifts in the same way with its own amplitude, period and angle, plus the
link's whole-bit offset and its own offset in ps. The forwarded clock has an edge in the middle
of every bit of the group's grid, moved by the group's clock offset, so it runs at the link
rate on average and is tied to the bunch clock in frequency but not in phase. ``T0`` of frame
slot ``j`` is ``B(24 * (P + j))``, where ``P`` is the number of frames sent before alignment.

Timing line
~~~~~~~~~~~

The accept bit of crossing ``n`` is driven at ``B(n) + d`` and the broadcast bit at
``B(n + 0.5) + d``. The specification gives no setup and hold window at the pins, so we take
``d`` as the clock-to-output delay of the sender and set it to 3 ns (scenario setting
``ttc_delay``). The broadcast line idles at 1. Messages are sent as specified: start bit,
command, data and odd parity, one bit per crossing.

Each run starts with three messages, each after at least twelve idle bits:

- a BCR whose parity bit is in the crossing before slot 0, so the board aligns its frames there
  with ``FRAME_PHASE`` 0 (slot 0 only starts the schedule and gives no record)
- an ECR, which ends the BUSY that the reset forces, so the BUSY bit of the records is 0 as in
  the model
- a second BCR that sets the bunch counter so that the first event of the case has the case's
  first BCN

Because a BCR only sets the counter to 0, a large first BCN needs that many crossings. The
runner then puts all-zero events ahead of the case and checks them too.

Links
~~~~~

Frames follow each other without gaps from the start of the run. Before the first event of the
case and after the last, and in every gap that a scenario asks for, the links send the frames
of an all-zero event, with the right bunch count bits and CRC, so they stay locked. Those
events after alignment are part of the model's case and their records are checked like any
other.

.. list-table:: Row states on the line
   :header-rows: 1

   * - Vector state
     - Line
   * - good, header, crc
     - the frame of the vector file
   * - down
     - constant 0 for the whole frame
   * - cut, all five rows of a group at one word
     - the group's clock and data stop at that word and come back where the scenario's
       ``restart`` line says, with the data of that frame
   * - cut, fewer rows
     - the frame up to the word, then constant 0, clock running

While a group's clock is away, the runner marks that group's rows ``down`` in every event up to
and including the one in which the clock returns. The clock watchdog resets the group only after
256 proc cycles (2.13 us) without a heartbeat, and until then a frame of the group is cut at
word 0 rather than down. The two give the same record when no seed candidate lies in or next to
the group's rows, so the outage events of our cases hold nothing there. Every outage in our
scenarios lasts at least 308 words (2.57 us), so the watchdog has reset the group before the
clock returns.

Every link's skew lies in the window from ``T0`` to ``T0 + 12.5 ns`` for its whole run, and
every link is within 300 ps of the centre of its group's clock. The runner refuses a scenario
that breaks either rule and the testbench checks them again. The links of a group whose clock
stops share one whole-bit offset, so the stop word is the same on all five.

A ``false_marker`` line puts copies of a row's marker and link number into its towers, at the
given frame bits counted from the first bit sent, in every frame from power-up, the frames
outside the case included. The runner adds these towers to every event of the model's case and
refuses copies that overlap or leave the towers. A ``link_move`` line sends a link's frames a
number of whole bits later from a case event on, and the runner refuses a move that leaves the
skew window. Tower values are free and a link may arrive anywhere in the window, so both are
legal input.

Register bus and readout
~~~~~~~~~~~~~~~~~~~~~~~~

The host drives the receive pins with the receive clock 2 ns after each data change and samples
the transmit pins 2 ns after each edge of ``rgmii_txc``, with 1 ns of setup and 0.8 ns of hold
checked on every sample. It ignores ``phy_reset_n`` and so skips the 10 ms wait after the
eth reset, except in a scenario with a ``phy_reset`` line (see Register checks). Every frame from the
board must have a good preamble, FCS, addresses and checksums, and every register response
must answer a request that was sent. Any error of the host fails the run.

.. list-table:: Scenario lines of the readout
   :header-rows: 1

   * - Line
     - Meaning
   * - ``register NAME VALUE``
     - a readout setting (``ACCEPT_LATENCY`` to ``RUN_NUMBER``) written before the alignment,
       which makes the scenario a readout scenario
   * - ``own_accept E [L]``
     - accepts for case events ``E`` to ``L``, each ``ACCEPT_LATENCY`` crossings after its
       frame start
   * - ``accept E C``
     - an accept ``C`` crossings after the frame start of case event ``E`` (foreign unless
       ``C`` is the latency)
   * - ``write E C NAME VALUE``
     - a register write when the bunch clock reaches that crossing
   * - ``pings E C N B G``
     - ``N`` echo requests of ``B`` data bytes from that crossing, ``G`` idle bytes added to
       each gap
   * - ``check_busy``
     - judge the timing of ``busy_p`` against the model
   * - ``busy_low``
     - ``busy_p`` must not rise after the ECR that releases it (not with ``check_busy``)
   * - ``check_timing_counters``
     - read and compare the timing-line counters as well (not with domain resets)
   * - ``first_bcn N``
     - the BCN of the first case event, for a case that sets none
   * - ``reset D E C H G``
     - domain ``D`` (``bunch`` or ``proc``) held through ``RESET`` from crossing ``C`` of case
       event ``E`` for ``H`` crossings (at least 1226), with the first-cycle request ``G`` idle
       bytes behind the release
   * - ``oscillator_stop E C NS PS``
     - ``osc_25m`` stopped for ``NS`` ns from that crossing, and the first-cycle request ``PS``
       ps after it starts again

A readout scenario lists its settings as ``register`` lines. The testbench starts 6 us after
power-up, because the eth PLL model locks after 2.56 us and a request that arrives in the eth
reset is lost. It reads ``BOARD_ID``, writes the readout destination of the host (MAC
02:00:00:00:00:20, IP 192.168.1.20, port 50100) and the scenario's settings, and reads every
one back. This takes about 45 us, so these scenarios send 100 frames before the aligning BCR
and fail if the settings are not in place by then.

During the run the testbench makes the writes of the scenario's ``write`` lines (a
``READOUT_PORT`` of 0 holds every datagram in the FIFO) and sends its bursts of echo requests.
A burst is queued while the host holds its transmitter and then leaves back to back, and the
echo replies take the transmitter ahead of the readout. Once every datagram that the model
expects has arrived, or at the deadline that the runner derives from the line rate, the
testbench waits 1.5 us for the proc snapshot and reads the counters.

The runner then builds the readout model's run from the same vector file, accepts, messages
and settings. Accepts and messages keep their crossing numbers, and the slot of the alignment
frame is event count 0. Because the commits of the board cannot be seen at the pins, the
model's datagram ``k`` is held until the time at which the board started it, and the model is
run over its grid of implementation latencies. The result with the most equal fragments is
the reference.

The model writes every record with the BUSY bit clear. The monitor therefore also accepts the
record with that bit set and its CRC taken again, when ``busy_p`` was high at some time from
40 to 120 ns after the frame start, which contains cycle 9. The runner gives the model the
BUSY bit of every record as it arrived.

Domain resets
~~~~~~~~~~~~~

The bunch and proc domains are reset alone through ``RESET`` bits 0 and 1, and the eth domain
by stopping ``osc_25m``, which unlocks the eth PLL. These are the only ways the specification
gives to reset one of them alone from outside. The bunch clock feeds the main PLL, so its loss
resets bunch and proc together, and the board has no reset pin. For a ``reset`` line the
runner plans five requests, each with its expected status and value:

.. list-table:: Requests of a domain reset
   :header-rows: 1

   * - When
     - Commands
     - Expected
   * - at the reset crossing
     - write ``RESET`` with the domain bit
     - status 0
   * - 120 crossings later
     - read ``L1ID`` (proc) or ``BCR_COUNT`` (bunch), ``STATUS``, and for proc ``BCR_COUNT``
     - status 1, ``STATUS`` bit 1 (proc) or 2 (bunch) set, and status 1 for ``BCR_COUNT``
       during a proc reset, because the bunch counters reach eth through the proc snapshot
   * - at the release crossing
     - write ``RESET`` with 0
     - status 0
   * - first byte in the first eth cycle after the release
     - read the same register and ``STATUS``
     - status 0 and the bit clear, because the request runs at least 80 eth cycles after the
       release and the status 1 window lasts at most 32
   * - 100 crossings after the ECR that ends the recovery
     - bunch: ``BCR_COUNT``, ``ECR_COUNT``, ``PARITY_ERROR_COUNT``. proc: ``L1ID``, ``STATUS``
     - the BCRs and ECRs decoded since the release and no parity error. ``STATUS`` bits 3 and
       4 set, bit 1 clear

The release must not depend on how long readout datagrams hold back the register answers.
The board runs a request only once the answer to the one before has left, and an answer waits
for the frame under way on the transmit side. The reset request and the held reads can
therefore each be held back by one frame of 1518 bytes, which takes 12.3 us with preamble and
gap (493 crossings). The runner refuses a reset held for less than 2 * (120 + 493) = 1226
crossings, so the release write always leaves the host at its own crossing and finds the
request engine idle. The datagrams go on across the reset and the release.

The request for the first cycle sits behind the release request with a fixed idle gap, so
the two leave the host together. The testbench reads the outputs of the three reset
synchronizers (``rst_bunch``, ``rst_proc``, ``rst_eth``) only to print where each placed
access fell, and a run fails when the access is not within one port period after the last
release: 8 ns for a request, one crossing for a timing message, one proc cycle for the first
bit of a link frame. No check of the design uses them. The scenarios were tuned once to meet
this, and a change of the request latency of the RTL will show up as a failed placement, not
as a silent shift.

After a bunch reset the counter runs from the release with a wrong value, so the rows fail
the header check until a BCR. We place that BCR where the true count is 0 anyway, so the
case keeps its BCNs. Records from 120 crossings after the reset to one frame before the BCR
must come, with a good CRC, the latency and the link error flag. Messages and accepts from the
reset to 120 crossings after the release are lost, and the model gets an L1ID invalidation at
the reset.

After a proc reset the lanes stay idle until a BCR realigns the frames, so that BCR must fall
on a frame start of the links with a count of 0. ``first_bcn 12`` puts BCN 0 on the frame
start 148 frames after the first case event. Records ending in the 120 crossings after the
reset may come or not, and from then to the realigning frame none may come. The readout
model runs twice: up to the reset, and from the release with the event count restarted at the
new alignment. Datagrams that start before the realignment must be a prefix of the first run,
and the rest must equal the second run exactly. The counters of proc must equal the second
run.

A ``realign`` line resets proc in the warm-up frames, either by holding the bunch clock low
until the main PLL unlocks, which resets bunch and proc together, or by a ``RESET`` write of
bit 1 and a second write that clears it. The scenario sweeps the crossing of the link frame in
which the clock returns or the second write leaves the host. The BCR that sets the first BCN
realigns the frames, and an ECR follows it. With a first BCN of 0 that BCR falls on the frame
start of case event 0, so the event count of the records starts there, as the model's does.
Records ending within 72 crossings of the clock stop or the first write may come with any
content, none may come from then up to the record of case event 0, and every record from case
event 1, the second frame after the alignment, is compared. These runs have no register lines,
so readout, counters and BUSY are not checked. The runner prints the crossing of the link
frame in which proc left reset, taken from the proc synchronizer. It fails the run when proc
left reset more than 70 crossings after the clock returned or 60 after the second write, or
when that write did not leave the host in its own crossing, because the eight frames that the
links are given before the BCR are planned with these bounds.

For the eth reset the testbench closes frames cut by the stopped transmit clock without error
and expects datagram numbers from 0 again. Fragments committed before the stop and not yet
sent are taken as lost, and the settings are written again after the release. Two requests
read ``BOARD_ID``, ``STICKY`` and ``READOUT_PORT``. The first starts in the first eth cycle
after the release and may be lost, because the eth_rx domain leaves reset on its own clock
after eth and the specification gives no bound for that. If it is answered, it must answer
like the second, which follows it at the minimum gap and must give status 0, 0x4A460001,
``STICKY`` bits 0 and 9 set, and a port of 0.

``busy_p`` must hold 1 from 120 crossings after a bunch or proc reset to the ECR that follows
the recovering BCR, and 0 from 100 to 400 crossings after that ECR when no accept falls there.
For the eth reset it must hold 1 from 500 ns after the stop to 2 us after the oscillator
starts again.

Register checks
~~~~~~~~~~~~~~~

A scenario without readout settings can place register requests of its own and check their
answers, which the status bits, sticky bits and counters of the register map need. The host
reads ``BOARD_ID`` at 6 us, so these scenarios use a warm-up of 20 frames, and the runner
refuses a warm-up of fewer than 14 frames or a request before 8 us. The run is extended past
the last access to the end of a record.

.. list-table:: Scenario lines of the register checks
   :header-rows: 1

   * - Line
     - Meaning
   * - ``request E C read A M V [S]``
     - a read of address ``A`` at crossing ``C`` of case event ``E``, which must answer status
       ``S`` (0 unless given, -1 for any) and the value ``V`` under the mask ``M``. Lines with
       the same ``E`` and ``C`` make one datagram, in their order.
   * - ``request E C write A D [S [M V]]``
     - a write of ``D`` to ``A`` in that datagram, whose answer must show ``V`` under ``M``.
       An error status without ``M`` and ``V`` expects the value 0.
   * - ``request E C modify A K D [S [M V]]``
     - a read-modify-write of ``D`` under the mask ``K``
   * - ``request E C opcode O A D [S [M V]]``
     - a command with opcode ``O``
   * - ``buffer E C zero``, ``erased``, ``image P`` or ``fill N``
     - a datagram that reads the 64 words of ``FLASH_BUFFER``, which must hold 0, all ones,
       the flash model's page ``P`` or the words of ``fill N``
   * - ``fill E C N``
     - a datagram that writes the 64 buffer words with a pattern of seed ``N``
   * - ``frame E C K``
     - a frame that the board must drop without an answer, see below. ``K`` = ``phy`` is a
       good request that must meet the PHY in reset or without link.
   * - ``readdress E C MAC IP``
     - the host sends to and expects frames from these addresses once the datagram at
       ``E`` and ``C`` is answered
   * - ``mdio read|write P R D``
     - the next management frame on the pins, with PHY address ``P``, register ``R`` and the
       data ``D`` on the line
   * - ``spi O [A [N]]``, ``spi O poll``
     - the next flash command on the pins, with opcode ``O``, address ``A`` and ``N`` bytes
       after it, or a run of one or more commands ``O``
   * - ``reboot E C``
     - the datagram at ``E`` and ``C`` writes ``COMMAND`` bit 1, and ``reconfig_n`` must show
       its pulse
   * - ``setting NAME V``
     - ``SEED_THRESHOLD``, ``FRAME_PHASE`` or ``BCR_VALUE`` written before the alignment, see
       below
   * - ``bcr_value V E C``
     - ``BCR_VALUE`` written with ``V`` in the datagram at ``E`` and ``C``, loaded by the BCRs
       from 120 crossings later
   * - ``rise A E1 C1 E2 C2 L H``
     - a read of ``A`` at each of the two crossings, and the value must rise by ``L`` to ``H``
       from the first to the second
   * - ``reach E C P B``
     - a request that reads ``BOARD_ID``, writes ``RESET`` with 0 and reads ``STATUS``, sent
       from that crossing with a new sequence number every ``P`` ns until it is answered.
       ``B`` = ``phy`` takes the bound from the end of the PHY reset and the link-up.
   * - ``phy_reset C W L``
     - ``jf_top`` built with ``PHY_RESET_CYCLES`` = ``C`` and ``PHY_RESET_WAIT`` = ``W``, and
       the host acting as the PHY with a link-up ``L`` ns after ``phy_reset_n`` rises
   * - ``phy_pulse E C``
     - the datagram at ``E`` and ``C`` writes ``PHY_CONTROL`` bit 0, and ``phy_reset_n`` must
       show its pulse
   * - ``port_flips E C N S``
     - ``N`` datagrams from that crossing, each writing ``READOUT_PORT`` with 0 and then with
       the host's port, datagram ``k`` sent ``k S`` ns after the answer to the one before
   * - ``accepts E C N S [T]``
     - ``N`` accepts from that crossing, ``S`` crossings apart, each with trigger type ``T``
       12 crossings after it when ``T`` is given
   * - ``link_disabled R``
     - row ``R`` is down in every event of the model while its link goes on sending its
       frames, for a scenario that clears bit ``R`` of ``LINK_ENABLE``
   * - ``void E [L]``
     - the records of case events ``E`` to ``L`` are not compared, only their CRC and latency

The first answer to a reach probe must arrive within ``B`` ns of its first send, with
``BOARD_ID`` 0x4A460001, ``RESET`` 0 and ``STATUS`` bit 12 clear. The specification gives no
bound for this, so the bound is the test's own. A probe must be the only request in flight,
and the runner refuses a request from 120 crossings before a probe to the end of its bound.
A counter of proc reaches eth through a snapshot, and two reads need not fall at the same
point of an event, so the bounds of a rise allow one event either way.

A datagram holds at most 64 commands, and the runner refuses more. Requests leave one after
the other, each after the answer to the one before, so a scenario must leave room for a long
datagram, which takes about 0.45 us per command.

A dropped frame reads ``BOARD_ID`` and is broken in one way. ``identifier`` sends the header
identifier 0x4A47, ``length`` one word more than its command, ``empty`` no command, ``long``
65 commands, ``repeat`` the sequence number of the last request answered and ``behind`` one
100 before it. ``fcs`` spoils the FCS, ``checksum`` the UDP checksum, ``port`` sends to UDP
port 50002 and ``mac`` to the MAC address 02:00:00:00:00:99. At the end of the run no answer
may carry the frame's first word, beyond the answer that a repeated number already had.

A ``setting`` line is written with the other settings at 6 us and read back. The runner gives
``SEED_THRESHOLD`` to the model as the case's config and sends the aligning BCR early by as
many crossings as the count that it loads (``BCR_VALUE``) needs to reach ``FRAME_PHASE``
modulo 24, so that the frames start where they do by default. The BCR that sets the first BCN
then loads ``BCR_VALUE`` too, and the runner places it so that the case keeps its BCNs. A
board that ignored either register would shift the frames or their bunch count bits.

With a ``phy_reset`` line the host acts as the PHY. While ``phy_reset_n`` is low it gives no
receive clock and cuts a frame under way, and from the rise of the pin until its link is up it
drops the frames of both directions and logs each one. The host waits for the power-up hold
and the link before its first request. The runner builds the design with the shortened counts
in a build folder of its own, and ``tb_top`` sets a parameter only where ``jf_top`` declares
it, so the netlist smoke test and the stand-in keep their plain instance. The 10 ms and 1 ms
of the register map are checked only in the register file's unit testbench.

The PHY model answers read frames for PHY address 1 and leaves the line to its pull-up for
any other address, so such a read gives 0xFFFF. It drives the second turnaround bit and the
data 300 ns after the rising edge of MDC, the longest delay that clause 22 allows. Register
``r`` holds the bits 101, ``r``, 010, ``r`` from the top until it is written. It ignores
``phy_reset_n``. The model fails the run on
an MDC period under 400 ns, a high or low time under 160 ns, less than 10 ns of setup or hold
of a bit that the station drives, a preamble of fewer than 32 ones, and a wrong start,
opcode or write turnaround.

The flash model takes write enable, read status register 1, read data, page program, 64 KB
block erase and JEDEC identification (0xEF, 0x40, 0x18) in SPI mode 0. A byte never
programmed or erased reads ``13 a0 + 7 a1 + 3 a2 + 0x5A`` modulo 256, where ``a0`` to ``a2``
are the bytes of its address from the lowest, so a page read shows where it came from. A
program clears bits only, within its page. A program is busy for 20 us and an erase for 40
us, far below the part's 3 ms and 2 s, to keep the runs short. The model fails the run on a
clock period under 20 ns, chip select high for less than 50 ns, less than 2 ns of setup or 3
ns of hold on ``flash_mosi``, chip select falling with the clock high or rising inside a byte,
an unknown opcode, any command but read status while busy, and a program or erase without
write enable or below 0x400000. It drives ``flash_miso`` 6 ns after the falling clock edge, the
data sheet's longest output valid time.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Record content
     - all eleven ticks equal the ``R`` lines of the event, or an alternative in a relock window
   * - Latency
     - the last bit of tick 10 ends within 10 ps of ``B(24 * (P + j) + 40)``, which is
       ``T0 + 1000 ns`` when the bunch clock does not drift
   * - Idle
     - every tick outside a record is 0xCCCCCCCCCC, once the monitor has found the nibble
       boundary on four idle ticks in a row
   * - Lane timing
     - a lane changes only within 10 ps of an edge of its group's forwarded clock
   * - Clock pattern
     - the forwarded clocks read 1010 over the four bits of every tick
   * - Output groups
     - both groups end every tick within 10 ps of each other
   * - Missing records
     - every frame slot from slot 1 to the last event has exactly one record, the records
       before the case and after it only need a good CRC and the latency
   * - Early records
     - no record before slot 1
   * - Four-state
     - from slot 0 on, ``busy_p``, ``tx_data_p``, ``tx_clk_p``, ``phy_reset_n``,
       ``flash_cs_n`` and ``reconfig_n`` are never X or Z (Icarus only)
   * - Register read-back
     - status 0 on every access, ``BOARD_ID`` 0x4A460001, every setting reads as written
   * - Host frames
     - RGMII setup and hold, inter-frame gap, preamble, FCS, addresses, checksums, datagram
       numbers from 0 without a gap
   * - Fragments
     - datagram ``k`` holds exactly the words of the model's fragment ``k``
   * - Counters
     - ``L1ID``, ``ACCEPT_COUNT`` to ``TTYPE_SPARE_COUNT`` equal the model's, and
       ``DATAGRAM_COUNT`` the number of fragments. With ``check_timing_counters``, also
       ``TTYPE_LOST_COUNT`` equal to the model's, ``BCR_COUNT``, ``ECR_COUNT``, ``TTYPE_COUNT``
       and ``RESERVED_COUNT`` equal to the messages sent with good parity, and
       ``PARITY_ERROR_COUNT`` to those sent with bad parity
   * - BUSY low (``busy_low``)
     - ``busy_p`` does not rise after the ECR that releases it
   * - BUSY released
     - ``busy_p`` is low at the end of a readout run
   * - BUSY timing (``check_busy``)
     - from the ECR that releases BUSY, ``busy_p`` equals the event flag or the word flag of
       the model's ``E`` and ``W`` wherever the expected value holds for 60 proc cycles either
       side, with ``W`` taken 64 words early and late
   * - Reset and register requests
     - every command of a planned request answers its expected status and value
   * - Counter rises
     - the value of each ``rise`` line rose within its bounds, both reads with status 0
   * - Reach probes
     - the first answer came within the bound and gave the expected values
   * - Dropped frames
     - no answer to a frame that the board must drop
   * - Management frames
     - every frame on MDC and MDIO equals its ``mdio`` line, in order, and no other frame came
   * - Flash commands
     - every command on the flash pins equals its ``spi`` line, in order, and no other command
       came
   * - Reboot
     - ``reconfig_n`` falls once, after the answer has arrived, 1 ms after a time between the
       end of the request at the pins and its answer (8 ns either way), and is low for 1 us
       within 8 ns
   * - PHY reset (``phy_pulse``)
     - ``phy_reset_n`` falls once, ``W`` eth cycles after a point from 10 cycles before to 2
       cycles after the first preamble byte of the answer and after the end of the request
       at the pins, and stays low for ``C`` cycles within 2 cycles
   * - Port flips
     - every flip request answered with status 0, and every datagram at the host's port
   * - PHY and flash models
     - no protocol or timing error, as listed under Register checks
   * - Placement
     - the first-cycle access starts within one period of its port after the release
   * - BUSY in resets
     - ``busy_p`` holds the level of each window of Domain resets
   * - Records in resets
     - idle slots have no record, flagged slots have a record with the link error flag
   * - Datagram at a proc reset
     - one datagram was on the wire when proc entered reset, and it matched its fragment
   * - Proc release (``realign``)
     - proc leaves reset at most 70 crossings after the bunch clock returns, or at most 60
       after the write that clears ``RESET`` bit 1, which leaves the host in its crossing

The monitor samples each lane half a bit after the edge that starts it, because the forwarded
clocks are edge aligned. The end of a record is the clock edge that closes its last bit. The
tolerance of 10 ps covers the rounding of the PLL model, which places its edges at 1 ps from
the length of the previous input period. It is 0.5% of a bit time (2.083 ns), so a record one
bit late misses it by a factor of 200. For every event the testbench also prints the time from
the earliest link's first header bit to the end of the record.

Relock windows
~~~~~~~~~~~~~~

After a clock returns, and after three frames in a row without a good marker and link number
on a link, the link hunts and locks again, and the specification allows twelve frames for it.
For the twelve events starting with the first whole good frame, the rows of such a link may
therefore be up or down, and the links of one group need not come up together. The runner has
the model write one vector file for every subset of those rows set down (31 for a group of
five), and the testbench accepts the record of the event or any of these alternatives. From the
thirteenth frame on only the event's own record passes. The event after each window also has its
alternatives written, so the self-test can show that they are refused there.

Tests
-----

Each event prints one line with its result, its latency and its time from the first header
bit. The runner prints ``N passed, N failed`` at the end and exits non-zero on any failed
event, any error outside the records, a missing file, a record that never came, a simulation
that did not finish or a time-out.

.. list-table::
   :header-rows: 1
   :widths: 16 18 36 18 12

   * - Test
     - Cases
     - Shows
     - Covers
     - Status
   * - ``tb_model_cases``
     - the model's hand-made cases
     - plateaus and lone towers at the wrap and the eta edges, every area class, full coverage,
       three groups down, equal, clamped and saturated jets, no seed, CRC errors beside a jet
       and two rows from it, every fault state in one event
     - Jet algorithm, Row status, R2, R5, R6, R7, R8
     - I 27/27, V 27/27
   * - ``tb_random_1``, ``tb_random_2``
     - generated events with faults
     - mixed traffic with random row faults
     - Jet algorithm, Row status
     - I 8/8, V 8/8
   * - ``tb_back_to_back``
     - ``back_to_back``
     - sixteen events from BCN 3492, the orbit wraps, a BCR at the wrap
     - Bunch counter and event frames
     - I 156/156, V 156/156
   * - ``tb_crc_rows``
     - ``tb_crc_rows``
     - a CRC error in every row, one event each, next to a jet
     - Row status, Candidate list and seeds
     - I 20/20, V 20/20
   * - ``tb_two_tower_wrap``
     - ``two_tower_wrap``
     - two towers of ET 100 at (10, 31) and (10, 0), the pair with either tower one count
       higher, equal pairs across the wrap in rows 0 and 19
     - Local maxima, T1
     - I 4/4, V 4/4
   * - ``tb_saturated_failed_row``
     - ``saturated_failed_row``
     - a jet at (11, 10) and a tower of 255 in its disc, with every row good, then in rows 7,
       6 and 15 failed by a CRC error, once with the flip itself making the 255
     - Row status, Disc sum and saturation, T2
     - I 5/5, V 5/5
   * - ``tb_uniform_255``
     - ``uniform_255``
     - every tower 255, also with row 12 failed by a CRC error, and every tower 254
     - Coverage and density, Disc sum and saturation, T6
     - I 3/3, V 3/3
   * - ``tb_seventeen_candidates``
     - ``seventeen_candidates``
     - seventeen candidates, five of the first sixteen in or next to row 10, which fails its
       CRC, so that the seventeenth stays out of the seeds
     - Candidate list and seeds, T11
     - I 3/3, V 3/3
   * - ``tb_dead_link``
     - ``tb_dead_link``
     - row 12 down for four frames, relock, and a single down frame on row 3 inside the window
     - Lock and loss
     - I 18/18, V 18/18
   * - ``tb_header_mismatch``
     - ``tb_header_mismatch``
     - wrong bunch count bits, three frames in a row on one link without loss of lock
     - Lock and loss, Row status
     - I 7/7, V 7/7
   * - ``tb_clock_return``
     - ``tb_clock_return``
     - group 1 clock stops at word 40 and returns at word 20 five frames later
     - R9, Lock and loss, Resets
     - I 20/20, V 20/20
   * - ``tb_clock_stop``
     - ``clock_stop``
     - the model's clock stop, clock back at word 20 five frames later
     - R9
     - I 20/20, V 20/20
   * - ``tb_rx_reset``
     - ``tb_rx_reset``
     - each receive group reset alone through its clock in mid-frame, traffic from the first
       cycle after its reset ends, the other groups running
     - R10, Lock and loss, Resets
     - I 77/77, V 77/77
   * - ``tb_marker_relock``
     - ``tb_marker``
     - copies of the marker and link number at bit offsets 1, 2, 3 and 0 in every frame of
       groups 1 and 3 from power-up, group 1 with its links one bit apart, group 3 without its
       clock for five frames. Case event 0 is frame 15, twelve frames after frame 3, the first
       whole frame after the receive groups leave reset at 1.64 us
     - Lock and loss
     - V 24/24
   * - ``tb_realign_late``
     - ``tb_dead_link``, ``tb_traffic``
     - link 12 at 0.6 ns after ``T0``, its data gone for four frames while its clock runs,
       back five bits later at 11 ns
     - Lock and loss, Event schedule and latency
     - V 26/26
   * - ``tb_realign_pll_00`` to ``tb_realign_pll_23``
     - ``tb_traffic`` twice
     - bunch clock stopped until the main PLL unlocks and back in crossing 0 to 23 of the link
       frame, proc released 65.67 crossings later, the frames realigned by a BCR and an ECR
     - Resets, Bunch counter and event frames, Lock and loss
     - V 15/15 and release 1/1 in each
   * - ``tb_realign_register_00`` to ``tb_realign_register_23``
     - ``tb_traffic`` twice
     - proc reset through ``RESET`` bit 1, the write that clears it sent in crossing 0 to 23 of
       the link frame and taking effect 40.67 or 41 crossings later, the frames realigned by a
       BCR and an ECR
     - Resets, Bunch counter and event frames, Register bus
     - V 15/15, requests 2/2 and release 1/1 in each
   * - ``tb_skew_ends``
     - ``tb_traffic``
     - links at 0 ns and 12.5 ns, in every group
     - Event schedule and latency, R1
     - I 8/8, V 8/8
   * - ``tb_clock_centre``
     - ``tb_traffic``
     - forwarded clocks 300 ps early or late against the data centre
     - Frame
     - I 8/8, V 8/8
   * - ``tb_drift``
     - ``tb_traffic``, ``tb_header_mismatch``
     - bunch clock drift of 200 ps over 500 crossings, group clocks drifting by up to 2.5 ns,
       gaps of four all-zero events
     - Event schedule and latency, R1
     - I 23/23, V 23/23
   * - ``tb_timing_line``
     - ``tb_traffic``
     - accepts, trigger types, ECR, a reserved command, a BCR with bad parity
     - Timing line
     - I 8/8, V 8/8
   * - ``tb_fourstate``
     - ``all_jets_equal``, ``crc_beside_jet``
     - no unknown control output after reset, Icarus only
     - Resets
     - I 4/4, no X or Z
   * - ``tb_readout_zs``
     - ``tb_readout_mix``
     - zero-suppressed readout at latency 150, jet cap 3, source and run number set, foreign
       accepts, a type after the timeout, the readout port closed until the FIFO fills and
       BUSY rises, an ECR, a burst of four echo requests
     - Accept pipeline, Readout fragment, Fragment FIFO, Register bus
     - I and V 134/134, fragments 24/24, counters, BUSY released
   * - ``tb_readout_raw``
     - ``tb_readout_mix``
     - raw readout at latency 40 with failed rows, the readout port closed while fourteen
       accepts arrive, BUSY from ``BUSY_EVENTS`` 6 and the word levels 600 and 300, an ECR, a
       burst of five echo requests
     - Readout fragment, Fragment FIFO, BUSY, Register bus
     - I and V 144/144, fragments 22/22, counters, BUSY timing
   * - ``tb_readout_zs_busy``
     - ``tb_readout_mix``
     - ``tb_readout_zs`` with the BUSY timing judged
     - BUSY
     - V 134/134, fragments 24/24, counters, BUSY timing
   * - ``tb_readout_rate``
     - ``tb_readout_rate``
     - 44 events with every tower non-zero, own accepts on every one at latency 256, types
       12 crossings after each, Ethernet at line rate, ``BUSY_EVENTS`` 6, word levels 1200 and
       400
     - Sizes and the worst case, BUSY, R4, R18
     - V 44/44, fragments 44/44, counters, BUSY timing
   * - ``tb_reset_bunch``
     - ``tb_readout_mix``
     - bunch reset alone in mid-traffic with an accept and a type message lost, a BCR in the
       first crossing after the release that must be ignored, an ECR that must not release
       BUSY, recovery by a BCR at the orbit wrap and an ECR
     - Resets, Timing line, Event-counter reset, BUSY, Register bus
     - V 36/36, 124 flagged, requests 9/9, placements 2/2, BUSY 2/2, fragments 14/14,
       counters. I the same
   * - ``tb_reset_proc``
     - ``tb_readout_mix``
     - proc reset alone while a 340-word datagram is on the wire, eight committed fragments
       lost, an accept and a type message lost, the release with a request and a link frame
       in the first cycle, realignment at the orbit wrap, an ECR and exact readout after it
     - Resets, Fragment FIFO, Bunch counter and event frames, BUSY, Register bus
     - V 40/40, 128 idle, requests 9/9, placements 2/2, BUSY 2/2, datagram at the reset,
       fragments 6/6, counters. I the same
   * - ``tb_reset_eth``
     - ``tb_readout_mix``
     - eth reset alone by a 5 us oscillator stop with four fragments in the FIFO behind a
       closed port, requests in the first eth cycle after the release, the settings written
       again, datagram numbers from 0 and exact readout after it
     - Resets, Fragment FIFO, Register bus, Datagram
     - V 184/184, requests 6/6, placement 1/1, BUSY 1/1, fragments 5/5, counters. I the same
       but placement 0/1, see the findings
   * - ``tb_regs_eth_rx_hold``
     - ``tb_traffic``
     - ``RESET`` bit 6 written alone, then a reach probe that reads ``BOARD_ID``, clears
       ``RESET`` and reads ``STATUS``, every 2 us until it is answered, within 20 us
     - Register map, Resets, Request and response
     - V 8/8, request 1/1, reach 1/1, answered 2.4 us after the first send
   * - ``tb_regs_phy_reset``
     - ``tb_traffic``
     - ``PHY_CONTROL`` bit 0 written alone with the counts cut to 2,500 and 1,250 eth cycles
       (20 us low, 10 us wait) and the host acting as the PHY, its link up 2 us after the pin
       rises. The bit reads 1 and a write of 0 changes nothing before the pulse, a request
       sent while the pin is low is lost, a reach probe every 2 us must be answered within
       22 us, and the bit reads 0 afterwards
     - Register map, PHY management, Resets
     - V 8/8, requests 6/6, drop 1/1, PHY reset 1/1 (20.000 us low, from 58.2 eth cycles
       after the end of the request), reach 1/1 (answered 18.4 us after the first send). I
       the same
   * - ``tb_readout_lost_types``
     - seven small cases, 21 rounds
     - own accepts on 160 of 399 events and no foreign ones, each with its type message 1 to
       5 crossings later, the first 66 messages with a wrong parity bit, ``TTYPE_TIMEOUT``
       33 and no further ECR; every own accept must be read out with ``TTYPE_DEFAULT``
     - Accepts and event numbers, Trigger type, BUSY
     - V 561/561: fragments 160/160, counters with the timing-line counters
       (``TTYPE_LATE_COUNT`` 94, ``PARITY_ERROR_COUNT`` 66, ``OWN_ACCEPT_IGNORED`` 0), BUSY
       low. On the RTL of ``df195e1`` the accepts with L1ID 64 to 66 and 131 to 133 were
       ignored and fragments 64 on differ
   * - ``tb_readout_no_types``
     - seven small cases, 12 rounds
     - own accepts on 91 of 228 events with no type message at all and no further ECR
     - Accepts and event numbers, Trigger type
     - V 321/321: fragments 91/91, counters, BUSY low. On the RTL of ``df195e1`` datagrams 64
       to 90 never came and ``OWN_ACCEPT_IGNORED`` was 27
   * - ``tb_readout_port_flips``
     - ``tb_readout_mix``
     - 120 datagrams that each write ``READOUT_PORT`` 0 and then the host's port, stepped by
       16 ns, while own accepts with their trigger types keep short datagrams flowing
     - Register map, Transmit arbitration, Readout fragment
     - V 724/724, flips 1/1, fragments 236/236, counters, BUSY released
   * - ``tb_regs_clock_sticky``
     - ``tb_clock_return``
     - group 1 without its clock for about 7 us, ``STATUS`` bit 9 and ``STICKY`` bit 13 read
       about 1.1 and 1.4 us after the watchdog holds the group, ``STICKY`` again after the
       clock has returned, then cleared
     - Register map, Resets
     - V 28/28, requests 8/8
   * - ``tb_regs_group_hold``
     - ``tb_regs_group_hold``
     - group 2 held through ``RESET`` bit 4 while its links run, ``STATUS`` bit 10 and
       ``LINK_LOCKED`` five and eight frames after the write, both again after the release
       and the relock
     - Register map, Resets, Lock and loss
     - V 25/25 and 4 not compared, requests 8/8
   * - ``tb_regs_parity_sticky``
     - ``tb_traffic``
     - one reserved message with a wrong parity bit, ``STICKY`` bit 10, ``PARITY_ERROR_COUNT``
       and ``RESERVED_COUNT`` before and after it, the bit cleared
     - Timing line, Register map
     - V 8/8, requests 8/8
   * - ``tb_regs_busy_sticky``
     - ``tb_traffic``
     - BUSY low and ``STICKY`` cleared, then the bunch clock stopped for 6 us, ``STICKY`` bits
       1 to 4 and ``STATUS`` bits 1, 2 and 5 read about 2 us after the stop, the frames
       realigned by the BCR ahead of the case
     - Register map, BUSY, Resets
     - V 7/7, requests 5/5, release 1/1
   * - ``tb_regs_link_disabled``
     - ``tb_traffic`` twice
     - link 7 disabled through ``LINK_ENABLE`` while it stays locked and sends its frames,
       ``ROW_FAIL_COUNT`` over twelve events, ``ROW_ERRORS`` and ``LINK_LOCKED`` after a clear
     - Row status, Register map
     - V 16/16, requests 6/6, rise 1/1 (12 events)
   * - ``tb_regs_walk``
     - ``tb_traffic``
     - every register read after the eth reset and before the first BCR, against its reset
       value or the count of the run so far, a write to each read-only register answered with
       status 3 and no change, 30 accesses without a register answered with status 2, the 64
       buffer words at 0, ``RX_FRAME_COUNT`` up by one per request and ``BUSY_CYCLES`` counting
       only while BUSY is asserted
     - Register map, Request and response
     - V 8/8, requests 212/212, rises 3/3
   * - ``tb_regs_write``
     - ``tb_traffic``
     - every writable field with two patterns and back to its reset value before the
       alignment, the ends of each range and values outside it with status 4, also where the
       bits above the width are set, write 1 to clear and read-modify-write, five unknown
       opcodes, a counter clear after the alignment
     - Register map, Request and response, Ordering and retries
     - V 8/8, requests 177/177
   * - ``tb_regs_drop``
     - ``tb_traffic``
     - ten frames dropped without an answer and counted in ``REQUEST_DROP_COUNT``,
       ``RX_ERROR_COUNT`` and ``RX_DROP_COUNT``, ``STICKY`` bit 16, the MAC and IP overrides
       and the return to the address from ``geo_addr``
     - Ethernet frames, Request and response, Ordering and retries, Network addresses
     - V 8/8, requests 23/23, drops 10/10. I 41/41
   * - ``tb_regs_settings``
     - ``tb_traffic``
     - ``SEED_THRESHOLD`` 40, ``FRAME_PHASE`` 13 and ``BCR_VALUE`` 200 before the alignment,
       then ``BCR_VALUE`` 434 and ``FRAME_PHASE`` 7 during the run and a BCR that loads 434
       without a realignment
     - Bunch counter and event frames, Local maxima, Settings crossing
     - V 8/8, requests 6/6
   * - ``tb_regs_mdio``
     - ``tb_traffic``
     - six management frames against the PHY model, a read of an absent PHY, a write that
       waits for the frame under way, the ignored bits of ``MDIO_ACCESS``
     - Register map
     - V 8/8, requests 14/14, frames 6/6
   * - ``tb_regs_flash``
     - ``tb_traffic``
     - identification and a page read against the flash model, status 5 for the flash
       accesses while busy, a program and an erase in the fallback region refused without a
       flash command, status 4 for the values outside 1 to 4
     - Register map
     - V 8/8, requests 103/103, flash commands 3/3
   * - ``tb_regs_flash_program``
     - ``tb_traffic``
     - erase of a block and program of one of its pages in the main region, each with write
       enable and status polls, and the page read back over other buffer contents
     - Register map
     - V 8/8, requests 203/203, flash commands 7/7
   * - ``tb_regs_reboot``
     - ``tb_traffic``
     - ``COMMAND`` bit 1 with two reads behind it in the datagram, the answer before
       ``reconfig_n`` falls, the pulse 1 ms after the request and 1 us long
     - Register map
     - V 8/8, requests 3/3, reboot 1/1

The status gives the events that matched in the last runs against the RTL, in Icarus (I) and
Verilator (V). Every test except the ``tb_realign`` and ``tb_regs`` runs passes against the
stand-in in both simulators, and no check outside the records failed against the RTL apart
from the eth placement of ``tb_reset_eth`` in Icarus. ``tb_marker_relock`` and the
``tb_realign`` and ``tb_regs`` tests have run in Verilator only.
On commit ``59e1573`` the short set passed 2,853 of 2,853 in Verilator in the CI run, and
Verilator ``--all`` passed 5,020 of 5,020 (4.7 minutes with eight simulations at once).
The short set passed 1,951 of 1,951 in Verilator in the CI runs of commits ``20a2b19`` and ``1bcadfe``. The eight register map tests from ``tb_regs_walk`` on ran on
the RTL of ``54fbd74`` in Verilator, and ``tb_regs_drop`` also in Icarus. With the seven of them
that are in it, the short set passed 1,936 of 1,936 on that RTL. Every record passes in both simulators (Verilator
``--all``: 404 of 404 before the readout tests). On the RTL of commit ``fc9cd57`` Verilator
``--all`` gives 1,308 passed and 0 failed, once the resets are held long enough for register
answers that wait behind readout datagrams (see the findings below). Before that it gave
1,300 passed and 9 failed, all 9 in ``tb_reset_bunch``. ``tb_readout_zs`` and
``tb_readout_raw`` also pass in Icarus with the same results. A reset test counts every exact
record, request command, placement and BUSY window as one result, and lists the records it
does not compare (flagged, idle, or cut by the reset) apart.
The fragments, counters and BUSY of the last four rows are judged by the runner, each fragment
as one result. An earlier Verilator run failed every row until its receive group had
been reset once, because the reset synchronizers powered up released and an asynchronous
reset that is already high gives no edge. The synchronizer flops now power up in reset.

The short set (``--short``) holds every test except ``tb_back_to_back``, whose 140 all-zero
events ahead of the case take most of an Icarus run, ``tb_fourstate``, which is the Icarus
run itself, ``tb_readout_rate`` and ``tb_readout_zs_busy``, the full-length readout runs,
``tb_regs_reboot``, which simulates the 1 ms to the reboot pulse, ``tb_readout_port_flips``,
which simulates 850 us, and
the realignment sweeps apart from ``tb_realign_pll_08`` and ``tb_realign_register_09``, whose
proc releases fall 1.67 and 2 crossings after the frame start of the links.
The three reset
tests take under 35 s each in Verilator and are in the short set.

Monitor self-tests
------------------

With ``--dut standin`` the bench runs against ``jf_standin``, which decodes the timing line,
aligns on the first BCR, replays the expected records at cycles 109 to 119 of their events and
checks every link frame that passes its CRC against the plan, with its skew and its position
against the forwarded clock. ``--selftest`` then breaks the stand-in or the setup on purpose,
and each of these runs must fail.

.. list-table::
   :header-rows: 1

   * - Fault
     - Expected result
   * - one bit of tick 4 flipped
     - event fails, 1 of 11 ticks differ
   * - one bit of the header flipped
     - event fails
   * - record left out
     - event fails, record never came
   * - record one tick late
     - event fails, latency off by 8333 ps
   * - record 40 ps late
     - event fails, latency off by 40 ps
   * - relock alternative in the event after a window
     - event fails
   * - relock alternative inside a window
     - event passes
   * - missing case file
     - run fails before simulation
   * - case with ``config SEED_THRESHOLD 20``
     - run fails before simulation
   * - link skew past the window
     - run fails before simulation
   * - run stopped by a 0.2 s time-out
     - run fails, did not finish
   * - ``busy_p`` driven X for 100 ns (Icarus)
     - four-state check fails
   * - record BUSY bit set, CRC taken again, ``busy_p`` low
     - event fails
   * - the same with ``busy_p`` high for 60 ns around cycle 9
     - event passes
   * - ``tb_readout_zs`` against the RTL, datagram 2 left out of the dump
     - fragment 2 fails, datagram never came
   * - the same run, word 9 of the model's fragment 5 flipped
     - fragment 5 fails at word 9
   * - the same run, ``OWN_ACCEPT_COUNT`` expected one higher
     - counters fail
   * - the same run, ``busy_p`` raised after its last change
     - BUSY check fails, still asserted at the end
   * - ``tb_reset_proc`` against the RTL, status 0 expected for ``L1ID`` in the reset
     - request 1 fails
   * - the same run, ``busy_p`` expected low in the reset
     - BUSY window 0 fails
   * - the same run, the first-cycle request two bytes earlier
     - placement 0 fails
   * - the same run, a timing message placed against the bunch release at power-up
     - placement fails
   * - the same run, an idle slot over the record of case event 20
     - record where the lanes must idle
   * - the same run, a flagged slot over case event 22, which has no failed row
     - record lacks the link error flag
   * - the same run, a flagged slot in the idle stretch
     - no record where one is due
   * - the same run, the proc reset taken 20 us late
     - no datagram on the wire at the reset
   * - the same run, word 9 of the first fragment after the reset flipped
     - fragment 2 fails at word 9
   * - the same run, ``L1ID`` expected one higher
     - counters fail
   * - ``tb_reset_eth`` against the RTL, the first-cycle request required to answer
     - request 0 fails
   * - the same run, datagram numbers expected to go on after the reset
     - fragment 1 fails, datagram never came
   * - ``tb_reset_bunch`` held 700 crossings
     - run fails before simulation, the reset must be held 1226 crossings

Three one-line faults planted in copies of the RTL were each caught by the reset tests:

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Caught by
   * - the broadcast decoder armed at reset (``idle_run`` reset to 12 in ``timing_rx``)
     - ``tb_reset_bunch``
     - ``PARITY_ERROR_COUNT`` 1 where 0 is due. The decoder takes a message from the first
       crossings after the release, which fails its parity, and the BCR is still not counted
   * - proc registers never answer status 1 (``reg_file``)
     - ``tb_reset_proc``
     - request 1 fails, ``L1ID`` answers status 0 in the reset
   * - the datagram number kept through the eth reset (``eth_readout``)
     - ``tb_reset_eth``
     - fragments 1 to 4 fail, numbered from 1

Each register map test was run once more from a copy with one expectation or one planned
item spoiled, on the RTL of ``54fbd74``, and each copy failed:

.. list-table::
   :header-rows: 1

   * - Copy of
     - Spoiled
     - Caught by
   * - ``tb_regs_walk``
     - ``SEED_THRESHOLD`` expected to reset to 17
     - that read, the only failure
   * - ``tb_regs_write``
     - ``BUSY_EVENTS`` 17 expected to be taken
     - that write, which answers status 4
   * - ``tb_regs_drop``
     - ``REQUEST_DROP_COUNT`` expected 5
     - that read
   * - ``tb_regs_drop``
     - the frame with the identifier 0x4A47 sent as a good request
     - the dropped-frame check, one answer, and the count of dropped requests
   * - ``tb_regs_settings``
     - ``SEED_THRESHOLD`` 40 written by a plain request, so the model keeps 16
     - 7 of the 8 records
   * - ``tb_regs_settings``
     - ``FRAME_PHASE`` 12 written after the setting of 13
     - all 8 records, 25 ns early
   * - ``tb_regs_settings``
     - ``BCR_VALUE`` 435 written after the write of 434
     - the records of case events 6 and 7, after the BCR, and the read of ``BCR_VALUE``
   * - ``tb_regs_mdio``
     - PHY 1 register 2 expected to read 0xA243
     - management frame 2
   * - ``tb_regs_flash``
     - page 0x1235 expected in the buffer and the read command at 0x123500
     - the 64 buffer words and flash command 1
   * - ``tb_regs_flash_program``
     - the words of ``fill 0x5D`` expected and the program at 0x412400
     - the 64 buffer words and flash command 4
   * - ``tb_regs_reboot``
     - the pulse judged against a request sent about 5 us later
     - the reboot check
   * - ``tb_regs_reboot``
     - no reboot expected
     - the reboot check, ``reconfig_n`` fell without a reboot

The protocol and timing checks of the two models were seen to fail in a bench of the models
alone, which is not kept: a preamble of 31 ones, an MDC period of 380 ns, 5 ns of setup, a
write turnaround of 11, opcode 11, a flash clock period of 16 ns, chip select high for 40 ns,
a page program without write enable, an erase at 0x010000, a read while an erase runs and
chip select rising after one bit of a byte. A good write frame and a good identification gave
no error there.

Running
-------

``python3 sim/tb/run.py --short`` runs the short set in Verilator, ``--all`` every scenario,
``--fourstate`` the Icarus run and ``--selftest`` the loopback runs above with the readout and
reset runs against the RTL. ``--build`` moves the work files out of ``build/tb``, ``--rtl`` and
``--model`` take the design and the model from other folders, and ``--timeout`` replaces the
time-out of every scenario, which a readout test in Icarus needs. A name runs one
scenario, or a case of ``tests/cases`` with default settings. ``--simulator icarus`` runs any of
them in Icarus and ``--dut standin`` against the stand-in. The work files of a run are in
``build/tb/<scenario>_<simulator>_<dut>``: the case with its added events (``full.case``), the
vector files, the plan read by the testbench and ``sim.log``.

``--jobs`` sets how many simulations run at once, by default the number of cores up to six.
Results are printed in the order of the runs, so the output does not depend on it. A build is
reused while its command, the simulator version and the content of every source and included
header match the digest kept beside the binary (``build.sha256``). File dates are not used,
because a fresh checkout gives every file a new one. ``--coverage`` runs on a build with line
coverage (see Line coverage).

.. list-table:: Run times
   :header-rows: 1

   * - Run
     - Time
   * - Verilator build of the board
     - 124 s
   * - ``--short`` with that build
     - 121 s
   * - ``--fourstate``
     - 25 s
   * - ``--selftest`` with the stand-in builds and the readout run
     - 113 s
   * - ``--all`` in Verilator with the build
     - 5 min 22 s
   * - ``--all --simulator icarus``
     - 21 min
   * - ``tb_readout_zs`` or ``tb_readout_raw`` with the model
     - 35 s
   * - ``tb_marker_relock`` with the model and its 31 relock alternatives
     - 17 s
   * - ``tb_realign_late`` or one ``tb_realign`` run with the model
     - 4 to 6 s
   * - the 24 runs of one ``tb_realign`` sweep
     - 80 to 90 s
   * - one ``tb_regs`` run with the model
     - 3 to 19 s
   * - ``tb_regs_walk``, ``tb_regs_write``, ``tb_regs_drop``, ``tb_regs_settings``,
       ``tb_regs_mdio`` or ``tb_regs_flash``
     - 2 to 12 s
   * - ``tb_regs_flash_program`` (470 us simulated)
     - 23 to 26 s
   * - ``tb_regs_reboot`` (1.05 ms simulated)
     - 50 s
   * - ``tb_regs_drop`` in Icarus (40 us simulated)
     - 52 s
   * - ``tb_readout_rate`` (445 us simulated)
     - 52 s
   * - ``tb_reset_bunch``, ``tb_reset_proc`` or ``tb_reset_eth`` with the model
     - 26 to 46 s
   * - ``tb_readout_zs`` in Icarus (265 us simulated)
     - 24 to 32 min
   * - ``tb_readout_raw`` in Icarus
     - 34 min
   * - a reset test in Icarus (282 us simulated)
     - 14 to 27 min

The last five rows were taken with 4 to 38 processes sharing 15 cores, where a Verilator
build took 131 to 328 s and ``--short`` with its build 13 min 43 s. At about 0.2 us simulated
per second, Icarus is too slow for the readout and reset tests in the short set, so they run
there in Verilator only. The ``tb_marker_relock`` and ``tb_realign`` rows were taken at a load
of 12 to 18 on the 15 cores. The ``--short`` and ``--all`` rows predate these tests, which add
about 30 s and 3.5 min to them. The six ``tb_regs`` tests, timed at a load of about 18, add
about 1 min to both. The seven register map tests of the short set add 70 s of simulation, and
``--short`` with its build took 3 min 44 s at two simulations at once and a load of about 8.
The register map rows were taken at a load of 6 to 8.

Line coverage
-------------

``make coverage`` builds the board again with ``--coverage-line``, in
``build/coverage/obj_verilator_rtl_coverage``, and runs the short set on it, four simulations at
once. Each run writes its own ``coverage.dat`` in its work folder, after any file of an earlier
run has been removed. ``scripts/line_coverage.py`` reads every file, merges them with
``verilator_coverage --write``, converts the result to lcov form with ``--write-info`` and writes
the table to ``build/coverage/line_coverage/line_coverage.txt``. The sources annotated with
``--annotate-min 1`` are in ``annotated/`` beside it. The target fails when a test fails, when the
coverage file of a run is missing, empty, unreadable or holds no point of ``rtl/``, and when the
total is below 90% (``COVERAGE_LIMIT``). ``python3 sim/tb/run.py --coverage`` does the same for
any choice of scenarios.

We count lines as lcov does:

- A line counts when a coverage point of ``--coverage-line`` spans it. Points are placed on the
  statement blocks and branches of ``always``, ``initial`` and function bodies and on both arms
  of a ``?:``. Verilator 5.046 files most ``if`` statements, with the lines of their arms, among
  its branch points, so every point type is kept. The line points alone would leave out those
  arms.
- A line is hit when any point on it has a count of at least 1 in any instance.
- Only ``rtl/*.v`` counts. The testbench, the primitive models of ``sim/ecp5`` and the ROM
  contents in ``rtl/recip_table.vh`` are left out.
- Instances, declarations and continuous assignments without ``?:`` carry no point. Thirteen
  files hold nothing else and are not in the table: ``eth_port.v``, ``eth_ram.v``,
  ``eth_rgmii_tx.v``, ``gather_add.v``, ``gather_hit.v``, ``gather_join.v``, ``gather_pair.v``,
  ``jet_output.v``, ``jf_clocks.v``, ``rx_fifo_reset.v``, ``rx_group.v``, ``seed_beats.v`` and
  ``seed_slot.v``.

We measured the RTL of commit ``54fbd74`` with the testbench and scenarios of this note. The
35 runs of the short set passed 1,936 of 1,936 results on the coverage build, as on the plain
one. They are the 28 runs measured before (``tb_clock_centre``, ``tb_clock_return``,
``tb_clock_stop``, ``tb_crc_rows``, ``tb_dead_link``, ``tb_drift``, ``tb_header_mismatch``,
``tb_marker_relock``, ``tb_model_cases``, ``tb_random_1``, ``tb_random_2``,
``tb_readout_raw``, ``tb_readout_zs``, ``tb_realign_late``, ``tb_realign_pll_08``,
``tb_realign_register_09``, six ``tb_regs`` tests, the three ``tb_reset`` tests,
``tb_rx_reset``, ``tb_skew_ends`` and ``tb_timing_line``) and the seven register map tests
``tb_regs_walk``, ``tb_regs_write``, ``tb_regs_drop``, ``tb_regs_settings``, ``tb_regs_mdio``,
``tb_regs_flash`` and ``tb_regs_flash_program``. They hit 3,404 of 3,552 lines (95.8%), so the
90% target is met. The column Before gives the lines that the 28 runs hit on the same RTL
(3,187, 89.7%). ``--all`` has not been run with the new tests. Before them it passed 2,305 of
2,305 results in 78 runs and hit 3,190 lines (89.8%).

======================  =====  ======  =====  =======
File                    Lines  Before    Hit  Cover %
======================  =====  ======  =====  =======
``accept_control.v``      211     202    207     98.1
``busy_control.v``         21      19     21    100.0
``clock_watchdog.v``       26      25     25     96.2
``eth_core.v``             42      39     39     92.9
``eth_crc32.v``             6       6      6    100.0
``eth_mac_rx.v``           52      51     51     98.1
``eth_readout.v``          98      87     87     88.8
``eth_receive.v``         286     264    269     94.1
``eth_request.v``         139     136    139    100.0
``eth_rgmii_rx.v``          4       4      4    100.0
``eth_rx_buffer.v``        43      43     43    100.0
``eth_tx.v``              194     189    189     97.4
``event_buffer.v``         14      14     14    100.0
``event_ring.v``           41      40     40     97.6
``event_ring_ram.v``        4       4      4    100.0
``event_scheduler.v``      58      58     58    100.0
``event_status.v``         42      42     42    100.0
``flash_buffer.v``          5       4      5    100.0
``flash_controller.v``    148      62    147     99.3
``fragment_builder.v``    319     308    311     97.5
``fragment_fifo.v``       117     117    117    100.0
``gather.v``               68      68     68    100.0
``gather_coverage.v``      23      23     23    100.0
``gather_hold.v``          22       7      7     31.8
``gather_issue.v``         23       1      1      4.3
``gather_reach.v``         24       1      1      4.2
``gather_tree.v``           2       2      2    100.0
``gray_fifo.v``            27      27     27    100.0
``jet_record.v``          196     196    196    100.0
``jf_top.v``                1       1      1    100.0
``link_align.v``           83      83     83    100.0
``mdio_master.v``          43      19     43    100.0
``readout.v``               3       3      3    100.0
``reg_bunch_link.v``       51      48     51    100.0
``reg_file.v``            409     311    393     96.1
``reset_sync.v``           12      12     12    100.0
``rx_crc_step.v``           4       4      4    100.0
``rx_hunter.v``            64      64     64    100.0
``rx_links.v``              3       3      3    100.0
``seed_count.v``           23      23     23    100.0
``seed_finder.v``         116     112    112     96.6
``seed_keep.v``             3       3      3    100.0
``seed_list.v``            66      65     65     98.5
``seed_rank.v``            94      94     94    100.0
``settings_link.v``        62      61     62    100.0
``status_link.v``          50      50     50    100.0
``store_bank.v``           23      13     13     56.5
``timing_rx.v``            48      48     48    100.0
``tower_store.v``          35      35     35    100.0
``ttype_match.v``         104      96     99     95.2
Total                   3,552   3,187  3,404     95.8
======================  =====  ======  =====  =======

The missed lines belong to these behaviours:

- ``gather_issue.v``, ``gather_reach.v``, ``gather_hold.v`` and ``store_bank.v``. Every missed
  line is in a constant function that sets a ``localparam`` (``bank_table``, ``start_table``,
  ``need_table``, ``row_table``, ``keep_table``, ``rotation_table``). Verilator places points in
  them, but they run only during elaboration, so no simulation can hit them. They are 70 of the
  148 missed lines. Without them the count would be 3,404 of 3,482 (97.8%). We have not
  excluded them, because that needs ``coverage_off`` comments in the RTL.
- ``reg_file.v``. The reboot delay and pulse of ``COMMAND`` bit 1 (13 lines), which only
  ``tb_regs_reboot`` reaches, outside the short set, and the counter clear that finds proc in
  reset (3 lines).
- ``flash_controller.v``. The end of a command whose flash still reports busy after 2^29 eth
  cycles.
- ``eth_readout.v``. The load of the empty shift register from the word queue in the stream
  state, the flush when the fragment FIFO has not filled after ``PUBLISH_LIMIT`` cycles, and the
  wait of a given-up fragment for the FIFO to empty.

The unit testbench of the register file drives the flash controller, the MDIO master and the
error answers, but its runs are not part of this figure. With the register map tests the
coverage run of the short set took 4 min 24 s from a clean build folder, 115 s of it the
build, at two simulations at once and beside a second run of the short set, at a load of about
8 on the 15 cores. Before them ``make coverage`` took 3 min 3 s and 3 min 16 s, four at once at
a load of 10 to 13. It is not part of ``make test``.


Netlist smoke test
------------------

``make smoke`` runs the case ``tb_traffic`` with default settings against the synthesized
netlist in place of the RTL. The case holds eight events of pileup with one to four jets each,
with no faulty rows, no clock drift and no register traffic. The netlist is written as Verilog
(``write_verilog -noattr``) by the same yosys run that writes the JSON, with
``flow/synth.tcl`` and the options of ``make synth`` (``sim/netlist/synth_netlist.tcl``), so
it is the netlist that nextpnr packs. On the first run its JSON was byte for byte that of
``make synth``.

``scripts/netlist_smoke.py`` keeps a SHA-256 of the RTL, both synthesis scripts, the read
options and the yosys version beside the netlist, and synthesizes again only when it changes.
The Verilator build is kept in the same way, with the netlist, the models and the testbench
sources in its digest. The runner then uses the preparation and checks of ``sim/tb/run.py``,
so the vector files, the plan and the comparison are those of the RTL run. The test passes
only when every check passes, the testbench prints ``TB_RESULT PASS`` and at least one record
arrived in a slot of the case. The testbench is built with ``NETLIST`` defined, which reads
the flash clock from the USRMCLK instance under its flattened name. The outputs of the reset
synchronizers keep their names in the netlist.

Every cell has exactly one model:

.. list-table::
   :header-rows: 1

   * - Cells
     - Model
   * - LUT4, PFUMX, L6MUX21, TRELLIS_FF, TRELLIS_DPR16X4
     - yosys ECP5 library (``common_sim.vh``)
   * - CCU2C
     - yosys ECP5 library (``ccu2c_sim.vh``), in place of ``sim/ecp5/CCU2C.v``
   * - tristate buffer of ``phy_mdio`` (``$_TBUF_``)
     - yosys ``simcells.v``
   * - DP16KD, MULT18X18D
     - ``sim/ecp5``, because the yosys library holds only black boxes for them
   * - EHXPLLL, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF, DELAYF, IDDRX1F, IDDRX2F, ODDRX1F,
       ODDRX2F, USRMCLK
     - ``sim/ecp5``

``sim/netlist/cells.v`` includes the yosys files from ``yosys-config --datdir``. CCU2C is the
only cell with a model in both libraries. We take the yosys model because 8,559 of the
10,299 carry cells come from the yosys carry mapping, whose meaning that model defines, and
because the RTL run already uses ours, so the two runs do not share it. The other 1,740 are
the pair adders of the gather. Every CCU2C of the netlist has INJECT1 "NO", where the two
models agree.

The reciprocal ROM of the record unit is inferred as a DP16KD with RESETMODE "ASYNC" and both
resets tied low. The DP16KD model stops at time zero on "ASYNC", so the simulation copy of the
netlist gives that block "SYNC", which behaves the same while the resets are low. Any
"ASYNC" block RAM with a live reset stops the test. In the RTL the ROM is a Verilog table, so
this run is the first to read it through the block RAM model. The first run, before this
change, ended at time zero and was reported as failed, because the testbench never printed its
result.

.. list-table:: Netlist smoke test on the RTL of ``2f53db3``
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - synthesis
     - 39,165 LUT4, 10,299 CCU2C, 40,543 TRELLIS_FF, 118 DP16KD, 13 MULT18X18D
     - 189 to 266 s
   * - Verilator build, ``-j 3``
     - no error
     - 22 to 28 min
   * - ``tb_traffic``, 14.9 us simulated
     - 8 passed, 0 failed, 8 records compared, latency 1000.000 ns
     - 3 s
   * - ``make smoke`` with no input changed
     - both reused, 8 passed, 0 failed
     - 4 s
   * - one LUT4 of the record CRC inverted
     - 0 passed, 10 failed, every record with a bad CRC
     - 29 min with its build
   * - Icarus build (``--simulator icarus``)
     - no error
     - 35 min
   * - ``tb_traffic`` in Icarus
     - 8 passed, 0 failed, no X or Z on the control outputs in 5,254 samples
     - 276 s

The times were taken at a load of 7 to 13 on the 15 cores. Verilator runs with its default
optimization and X settings. The inverted LUT4 is planted by the option
``--invert-lut output_record.record.chunk_crc`` of ``scripts/netlist_smoke.py``, which inverts
the table of the first LUT4 whose name holds that text in a copy of the netlist (here
``chunk_crc_TRELLIS_FF_Q_10_DI_LUT4_Z``, 0x0FF0 to 0xF00F). The run also fails when no LUT4
matches.

The smoke test does not cover the following:

- One case only. Drift, skew ends, faulty rows, relocks, resets, readout and the register
  bus are not run on the netlist.
- The netlist has no delays, so it says nothing about timing, which is left to nextpnr. The
  placed and routed netlist is not simulated.
- Verilator has two states, so an X in the netlist is not seen there. The Icarus run keeps X
  and Z but checks them only on the control outputs, and it is not part of ``make smoke``.
  A TRELLIS_FF starts at its set or reset value, as GSR leaves it after configuration.
- The clock and I/O primitives run on the same models as in the RTL run, so an error in them
  is common to both runs.
- ``make smoke`` is not part of CI, because of its build time.

Synthesis of ``b27c878`` maps the readout's own flags into a DP16KD in 16384 x 1 mode. With
the block RAM model of ``0617e5e``, which models that mode, the smoke test passes on that RTL:
8 passed, 0 failed, 8 records compared, 29 min with the Verilator build.

Not covered
-----------

- The ``config`` lines of a case are not written to the registers, so a case with one that
  differs from the default fails before simulation, unless the scenario writes that setting
  with a ``setting`` line. Readout settings are scenario lines.
- An ECR that falls in a build, and so the discard of partial fragments, is not
  exercised here. Which events it discards depends on commit times that the pins do not show.
  Our ECRs come when every fragment has been committed. The readout unit testbench covers it.
- BUSY timing is judged only in ``tb_readout_raw`` and ``tb_readout_rate``, where every
  fragment takes about one proc cycle per word to build, as the model assumes. See the open
  findings for sparse zero-suppressed fragments.
- The board takes a frame only when its receive buffer has room for 1518 bytes, so some echo
  requests of a burst are dropped (3 replies to 4 requests in ``tb_readout_zs``, 3 to 5 in
  ``tb_readout_raw``). The runs print the replies, but nothing checks their number or
  ``RX_DROP_COUNT``.
- ARP and ``RESET`` bits 2, 3, 5 and 7 are left to the unit testbenches of the Ethernet port
  and the register file. ``tb_regs_group_hold`` holds group
  2 through bit 4, and ``tb_regs_eth_rx_hold`` writes bit 6 alone and checks only that the
  register bus answers again. The clock watchdog of eth_rx and the tx domain of the second
  release are not exercised at the top level.
- The bunch clock stops only in the ``tb_realign_pll`` runs and ``tb_regs_busy_sticky``,
  before the case. Those runs check the records, and ``tb_regs_busy_sticky`` also ``STICKY``
  and ``STATUS``, but not ``busy_p``, the counters or readout across the unlock of the main
  PLL. The three domains are reset alone only as Domain resets describes.
- The ``tb_realign`` and ``tb_regs`` runs need the RTL. The stand-in aligns once on the first
  BCR and has no main PLL or register file, so it fails them.
- An eth reset with a fragment in progress is not exercised, so its rewrite after the
  release is not seen. The board commits a fragment later than the model (see the open
  findings), and the pins do not show which fragment is in progress, so we stop the
  oscillator 25 us after the last own accept.
- A proc reset during a settings transfer and a counter clear during a reset are not
  exercised.
- A command takes about 33 eth cycles, so the command after the one that releases proc runs
  about 28 eth cycles after the release. The specification allows status 1 or 0 there, and in
  our runs it was 0 already. No test therefore sees status 1 after a release, only during
  the reset, and the release request carries no read.
- A case that sets ``first_bcn`` keeps it only as the first case of a scenario.
- A clock that comes back before the watchdog has reset its group is not tested. The
  specification has the link hunt again in that case too, but gives no mechanism for it.
- The flash model finishes a program in 20 us and an erase in 40 us, so the controller's
  limit of 2^29 eth cycles (4.3 s) for a busy flash, and the polls of a real part's 3 ms and 2
  s, are left to the unit testbench. Only the page, block and region rules that the
  controller sees are modelled, not the part's status register beyond BUSY and WEL, its
  protection bits or its other commands.
- ``PHY_CONTROL`` and the host acting as the PHY run only with the counts shortened by
  parameter, so the top level never sees the 10 ms and 1 ms of the register map. The MDIO PHY
  model ignores ``phy_reset_n``, and the host's link-up is a fixed delay.
- The PHY reset check counts the wait from the answer's first preamble byte with a window of
  our own, because the specification gives no delay from the last command to the answer. It
  would fail falsely if the answer waited behind a readout datagram, which that scenario does
  not send.
- On the RTL of 22db0db, ``tb_readout_port_flips`` sent three datagrams to port 0 only once
  the requests were stepped by 16 ns, because the fault's window is about three eth cycles.
- The reboot pulse is checked in ``tb_regs_reboot``, which simulates 1 ms and is not in the
  short set. The board's reconfiguration through PROGRAMN is not modelled.
- ``STICKY`` bit 4 is not checked right after power-up. BUSY is asserted from the proc reset
  on, and the bit reads 1 at the first read at 8 us, but the register map does not say
  whether a BUSY already asserted when the eth reset ends sets it, as it does for bits 1 to 3.
- MAC and IP overrides are checked on register requests only, not on ARP or echo replies or
  readout datagrams.

Open findings
-------------

A request whose first byte reaches the pins 4 ns after the eth release is dropped without a
count, because the eth_rx domain leaves reset 64 ns after eth and its start-of-frame
delimiter comes 4 ns before that. The interface description now gives that window.

The eth placement of ``tb_reset_eth`` holds in Verilator only. The PLL model releases eth
8 ns later in Icarus (105.844 us against 105.836 us, and 2.604 us against 2.596 us at
power-up), so there the first request starts 4 ns before the release and the placement check
fails. Both simulators lose that request and answer the one behind it as specified.

A record under way when proc enters reset is cut, and the lanes go idle in the middle of it.
In one Icarus run the host started its byte grid 4 ns off, through a race at time 0 that the
host now avoids, and the proc reset of ``tb_reset_proc`` came 8 ns later than in Verilator
(78.316 us). It cut the record of frame slot 29 after its header, which a receiver sees as a
bad CRC. The interface description now says that such a record is cut, and the test allows a
cut record in the 120 crossings after the reset.

The readout runs showed three differences between the RTL and the readout model: the accept
queue refused own accepts beyond 32 outstanding, the builder freed buffer slots at least 200
proc cycles late, and sparse zero-suppressed fragments took about as long as full ones. The
queue now holds 64 entries and the builder writes one word per cycle as room comes
(doc/microarchitecture/readout.rst). On the RTL of commit ``fc9cd57`` both
``tb_readout_rate`` and ``tb_readout_zs_busy`` pass, and the rate run gives the figures of
``runs/2026-12-21-readout-rate``.

A register answer waits for the frame under way on the transmit side, and the board runs the
next request only after that answer has left. With the builder of ``fc9cd57`` more fragments
wait in the FIFO during ``tb_reset_bunch``, and each of its reset requests waited for a
datagram. The release write left the host at 97.176 us instead of 92.810 us, and bunch was
released at 98.235 us, after the BCR planned for its first crossing and after the ECR that
should count. We now hold every reset for at least 1226 crossings, which covers two answers
each held back by a full frame (see Domain resets). ``tb_reset_bunch`` is held 1244 crossings
and ``tb_reset_proc`` 1235.12. Both grew by a whole number of 200 ns periods, so the host
byte clock, the eth clock and the link frames keep their phase against the release, and the
gaps of the first-cycle requests did not need tuning again.

.. list-table:: ``tb_reset_bunch`` in Verilator on the RTL of ``fc9cd57``
   :header-rows: 1

   * - Result
     - Held 700 crossings
     - Held 1244 crossings
   * - release write leaves the host
     - 97.176 us, 4.366 us after its crossing
     - 106.416 us, 6 ns after its crossing
   * - bunch released
     - 98.235 us
     - 107.485 us
   * - placement of the first-cycle request
     - 13.001 ns after the release
     - 3.001 ns after
   * - placement of the BCR
     - 4334.5 ns before the release
     - 15.5 ns after
   * - ``ECR_COUNT``
     - 1, 2 due
     - 2
   * - fragments
     - 10 of 14, ECRID one low in 10 to 13
     - 14 of 14
   * - ``L1ID``
     - 0x02000004, 0x03000004 due
     - 0x03000004

Datagram 5 of ``tb_reset_bunch`` is on the wire at the release, so the first-cycle request,
which starts at the pins 3 ns after the release, runs only after the answer to the release
write has left at 111.274 us, about 4 us after the release. Its expected answer does not
change, because any run later than 32 eth cycles after the release gives status 0.

