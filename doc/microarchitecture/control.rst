Register file and control
=========================

The register file lives in the eth domain and serves the register bus of the Ethernet port one
command at a time. It holds every eth register of the specification's Register map, keeps the
eth counters and the sticky bits, and resolves the network addresses. Three handshakes connect
it to the other domains: the settings image goes to proc, ``BCR_VALUE`` goes to bunch, and
proc status snapshots come back. The same block drives the PHY reset and MDIO, the reboot
through ``reconfig_n`` and the configuration flash through USRMCLK.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Clocks
     - Contents
   * - ``reg_file``
     - eth, proc, bunch
     - command sequencer, eth registers and counters, sticky bits, reset states, PHY reset and
       reboot timers, instances below
   * - ``settings_link``
     - eth, proc
     - settings image, staging, request and acknowledge, proc shadow and applied settings
   * - ``reg_bunch_link``
     - eth, bunch
     - ``BCR_VALUE`` and the timing counter clear
   * - ``status_link``
     - proc, eth
     - proc snapshot of status and counters, sticky and row error transport
   * - ``delayed_pulse``
     - eth
     - wait and pulse of the PHY reset and of the reboot
   * - ``mdio_master``
     - eth
     - clause 22 management frames
   * - ``flash_controller``
     - eth
     - SPI sequencer, written bits of the buffer, USRMCLK
   * - ``flash_buffer``
     - eth
     - page buffer, 64 words of 32 bits in distributed RAM, read in two cycles

Command sequencer
-----------------

A command is taken when ``reg_request`` is high and ``reg_done`` is low, so the cycle in which
``reg_done`` is shown never takes the same command twice. The sequencer then steps through
fixed cycles:

- decode: the index (address bits 11 to 2) gives existence, access, domain, width mask and a
  one-hot read slot, all registered, and the page buffer is addressed
- fetch: the first page buffer read register is loaded
- read: the AND-OR read multiplexer gives the present value
- check: the new value ``(old & ~mask) | (data & mask)`` for a read-modify-write, or the data,
  masked to the register width, and every status code except 4
- range: status 4 when the masked value is out of range
- write, then one settle cycle, then decode, fetch and read again to give the value after
  the write
- done: ``reg_done``, ``reg_status`` and ``reg_read_data`` for one cycle

``reg_done`` is high six cycles after the cycle in which a read is taken, and twelve cycles
after a write. A counter clear waits in its own state after the write and then answers without
a read back. A write to ``MDIO_ACCESS`` waits in the range state while a management frame is
under way.

The status codes are checked in this order, and the first that applies is given: 6 unknown
opcode, 2 no register (also for an address that is not a multiple of 4 or lies above 0xFFF), 3
write to a read-only register, 1 domain in reset, 5 flash busy, 4 out of range. A
read-modify-write is a write for every rule. Upper bits beyond the register width are dropped before the
range check, and ``SOURCE_ID`` bits 30 to 24 are dropped in the same way and read 0.

A read-modify-write on a W1C register writes the merged value as a clear mask. Every bit that is
1 in ``(old & ~mask) | (data & mask)`` is cleared, so a read-modify-write with a mask of one
bit clears that bit and every other bit that was set. A plain write is the usual way to clear.

Domains and status 1
~~~~~~~~~~~~~~~~~~~~

The reset states of proc, bunch, the four receive groups and eth_rx enter eth through a pair of
flip-flops each (``*_state_meta``). Each pair is set asynchronously by its reset and released
through both flip-flops, so eth sees a reset at once and a release two cycles after it. A reset
net is never sampled as data. The state of a receive group is the OR of its three causes: the
proc reset, its ``RESET`` bit and its clock watchdog. ``main_lock`` and ``geo_addr`` pass two
plain flip-flops, and the geographic address is taken in every cycle of the eth reset and in
the first cycle after it.

Registers of proc answer status 1 while proc is in reset, until the settings image sent after
the release has been acknowledged, and until the first snapshot after the release has arrived.
Registers of bunch answer status 1 under the same conditions and also while bunch is in reset
or its own image has not been acknowledged, because the bunch counters reach eth only through
the proc snapshot. After a proc release the eth side of the link leaves reset two cycles after
eth sees the release, sends the image at once, and the acknowledge and the first snapshot are
back within about 10 eth cycles, inside the 32 of the Resets section.

While proc registers answer status 1, ``STATUS`` shows bits 3 to 7 as 0, 0, 1, 0, 0 (BUSY
asserted, nothing aligned or valid) instead of a stale snapshot.

Settings crossing
-----------------

The settings image is 175 bits, in this order from the top: the geographic address (6), then
the registers from 0x100 to 0x134 except ``BCR_VALUE`` at their widths. The eth side keeps three
copies:

- the registers, which reads return
- a staged image, loaded from the registers in the cycle after the last command of a request
  that wrote a proc setting, and in the first cycle after the eth reset
- the bus, loaded from the staged image when a transfer starts and held until its acknowledge

A transfer starts when the staged image is pending or a counter clear waits, and no transfer is
running. The staged image holds only whole requests, so the settings of one datagram always
land together, also when a clear or a proc release starts a transfer in the middle of a later
request.

Proc synchronizes the request through ``settings_request_meta`` and captures the bus into the
shadow when the synchronized request differs from its acknowledge. Eth takes that acknowledge
register through ``settings_acknowledge_meta``, and a transfer ends in the cycle in which the
synchronized acknowledge equals the request. Only then may the bus change or a clear complete.
A capture is not made in the cycle of ``event_tick`` 71, which delays it by one cycle at most.
The applied settings are loaded from the shadow at the end of every cycle with ``event_tick``
71, so a capture up to tick 70 is in force from the next tick 0 and a capture at tick 0 waits
for the next event, as the specification requires. The shadow and the applied settings have no
reset and take the reset image at configuration. The applied settings are also loaded from the
shadow while ``event_tick`` stays at 0 for two cycles, which happens only in a proc reset.

``counter_clear`` is high for one proc cycle, the cycle after a capture whose transfer carries
the clear. Each unit that counts must clear its count at the end of that cycle, and an
increment in the same cycle is kept, so the counter reads 1.

Counter clear
~~~~~~~~~~~~~

A write of 1 to ``COMMAND`` bit 0 clears the five eth counters at once. It starts a settings
transfer with the clear flag and a bunch transfer with the clear flag, and completes when all of
the following hold:

- the settings acknowledge has returned, or proc has been seen in reset since the start
- the bunch acknowledge has returned, or bunch has been seen in reset
- two snapshots have arrived after both, or proc has been seen in reset

The bunch handshake sets the worst case. From the write cycle we count:

- 16 ns to launch both transfers
- 75 ns for the bunch side to see the request (three bunch cycles), 24 ns for eth to see the
  acknowledge and 16 ns to register it, 131 ns in all, against 89 ns for proc
- two snapshot round trips of at most 49 ns each (three proc and three eth cycles), 98 ns
- 8 ns to leave the wait

That is 237 ns or 30 eth cycles after the write, and 37 from the cycle in which the command is
taken to ``reg_done``, inside the 39 eth cycles of the specification. A clear answers 0 at
once when it completes, because ``COMMAND`` reads 0, and needs no read back.

Resets of the handshakes
~~~~~~~~~~~~~~~~~~~~~~~~

Both sides of the settings handshake and of the status handshake are held by either the proc
or the eth reset, each side through its own reset synchronizer. The bunch handshake is held by
either the bunch or the eth reset. After the release the eth side sends the staged image again
at once. An eth reset must also reset the proc side, because the eth request toggle returns to
0 while proc may hold an acknowledge of 1, and the first transfer after the eth reset would
then be taken as acknowledged without a capture.

Either reset asserts both sides at once, and every request, acknowledge and synchronizer
flip-flop of a handshake leaves reset at 0, so the two sides match whichever is released
first. A request sent by the side released first waits until the far side runs,
because the far side's acknowledge, which the sender synchronizes, is held at 0 until then.

Bunch settings
--------------

``reg_bunch_link`` carries ``BCR_VALUE`` and a clear flag with the same staging and handshake
(``bcr_value_request_meta``, ``bcr_value_acknowledge_meta``), so a ``BCR_VALUE`` transfer
launched behind a clear waits until the bunch side has taken the clear. The bunch side loads
``bcr_value`` on the capture, which has no reset, so the next BCR after a capture uses it.
``timing_counter_clear`` is high for one bunch cycle after a capture that carries the clear, and
``timing_rx`` must clear its five counters on it.

Status snapshots
----------------

Proc launches a snapshot whenever the previous one has been acknowledged. The snapshot is 704
bits, held on ``status_bus`` until the next launch, and eth copies it into its own register
when the synchronized request toggles (``status_request_meta``). Eth returns the toggle in
``status_acknowledge``, which proc takes through ``status_acknowledge_meta``. A round trip
takes at most three cycles on each side, 49 ns, so a read returns a value at most about 100 ns
old.

.. list-table:: Snapshot words
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - ``LINK_LOCKED``
   * - 1
     - ``L1ID``
   * - 2 to 15
     - the registers from 0x220 to 0x254, with word 7 (``DATAGRAM_COUNT``, an eth counter) 0
   * - 16 to 20
     - the registers from 0x260 to 0x270
   * - 21
     - bits 4 to 0: BUSY word flag, BUSY event flag, BUSY, L1ID valid, frames aligned

Sticky causes and row errors arrive as one-cycle pulses. Proc collects them in a pending
register, sends the pending bits with the next snapshot and clears them at its launch. The
pending register is cleared only by a proc reset, so a pulse that comes while an eth reset
holds the handshake (``STICKY`` bit 9) is delivered after the release. Eth ORs the received bits
into ``STICKY`` and ``ROW_ERRORS``. A write 1 to clear in the same cycle as a set leaves the bit
set.

``STICKY`` bits 0 to 3 and 16 are set in eth: bit 0 by the eth reset, bit 1 when the
synchronized main PLL lock falls after having been high, bits 2 and 3 when the proc or bunch
reset state rises after the eth reset, and bit 16 on ``count_rx_error``. Eth also sets bit 4
when the proc reset state rises, because the proc reset forces BUSY asynchronously while the
status handshake is held, and proc reports only the rises of BUSY that it sees while running.

Ports to the other units
------------------------

The settings leave ``settings_link`` in proc, and every status value enters ``status_link`` in
proc, and ``jf_top`` connects them to the units.

.. list-table:: Settings outputs
   :header-rows: 1

   * - Port
     - Width
     - Domain
     - Used by
   * - ``geo_addr_proc``
     - 6
     - proc
     - fragment builder (module identifier)
   * - ``seed_threshold``
     - 12
     - proc
     - ``seed_finder``
   * - ``frame_phase``
     - 5
     - proc
     - ``event_scheduler``
   * - ``link_enable``
     - 20
     - proc
     - ``link_align``
   * - ``accept_latency``, ``ttype_timeout``, ``ttype_default``
     - 9, 16, 8
     - proc
     - accept pipeline
   * - ``busy_events``, ``busy_words_on``, ``busy_words_off``
     - 5, 12, 12
     - proc
     - BUSY logic
   * - ``jet_cap``, ``readout_mode``, ``source_id``, ``run_number``
     - 4, 2, 32, 32
     - proc
     - fragment builder, captured with each own accept
   * - ``counter_clear``
     - 1
     - proc
     - every unit that keeps a proc counter
   * - ``bcr_value``
     - 12
     - bunch
     - ``timing_rx``
   * - ``timing_counter_clear``
     - 1
     - bunch
     - ``timing_rx`` (new input, clears its five counters)

.. list-table:: Status inputs, proc domain
   :header-rows: 1

   * - Port
     - Width
     - Driven by
   * - ``link_locked``
     - 20
     - ``event_status``, lock flag of each link's last FIFO word, 0 while its group has shown
       no word for 16 cycles or its watchdog holds it
   * - ``l1id``
     - 32
     - accept pipeline, ECRID in bits 31 to 24
   * - ``event_count``
     - 32
     - ``event_scheduler``, frames after the alignment
   * - ``accept_count``, ``own_accept_count``, ``own_accept_ignored``
     - 32 each
     - accept pipeline
   * - ``fragment_count``, ``overflow_count``, ``ecr_discard_count``
     - 32 each
     - event buffer and fragment builder
   * - ``ttype_timeout_count``, ``ttype_late_count``, ``ttype_spare_count``,
       ``ttype_lost_count``
     - 32 each
     - trigger type matching in the accept pipeline
   * - ``row_fail_count``
     - 32
     - ``event_status``
   * - ``busy_cycles``
     - 32
     - BUSY logic
   * - ``bcr_count``, ``ecr_count``, ``ttype_count``, ``reserved_count``,
       ``parity_error_count``
     - 16 each
     - ``timing_rx`` (its ``trigger_type_count`` goes to ``ttype_count``), taken in proc
   * - ``frames_aligned``
     - 1
     - ``event_scheduler`` (``frame_valid``)
   * - ``l1id_valid``
     - 1
     - accept pipeline
   * - ``busy``, ``busy_event_flag``, ``busy_word_flag``
     - 1 each
     - BUSY logic
   * - ``sticky_set``
     - 17
     - one-cycle pulses at the ``STICKY`` bit numbers: 4 BUSY logic, 5, 6 and 8 accept
       pipeline, 7 event buffer, 9 fragment FIFO write side, 10 ``timing_rx`` parity error
       taken in proc by ``readout``, 11 fragment builder, 12 to 15 ``event_status`` when the
       clock watchdog of group 0 to 3 fires. Bits 0 to 3 and 16 are set in eth and must be
       driven 0.
   * - ``row_errors_set``
     - 20
     - ``event_status``, bit ``r`` pulsed when row ``r`` failed in an event, a disabled row
       included

.. list-table:: Other ports of ``reg_file``
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Use
   * - ``clk_eth``, ``rst_eth``, ``clk_proc``, ``rst_proc``, ``clk_bunch``, ``rst_bunch``
     - 1 each
     - in
     - clocks and domain resets, reset asserted asynchronously
   * - ``reg_request`` to ``reg_read_data``
     -
     -
     - register bus, as fixed between the units
   * - ``mac_address``, ``ip_address``, ``readout_mac``, ``readout_ip``, ``readout_port``
     - 48, 32, 48, 32, 16
     - out
     - resolved addresses for the Ethernet port
   * - ``count_rx_frame``, ``count_rx_error``, ``count_rx_drop``, ``count_request_drop``,
       ``count_datagram_sent``
     - 1 each
     - in
     - eth count pulses from the Ethernet port
   * - ``fragment_fifo_reset``
     - 1
     - in
     - read side of the fragment FIFO in reset, eth (``STATUS`` bit 13)
   * - ``main_lock``, ``group_reset``, ``eth_rx_reset``
     - 1, 4, 1
     - in
     - lock and reset states, any clock. ``group_reset`` is high while the group is in reset
       for any cause.
   * - ``reset_hold``
     - 8
     - out
     - ``RESET`` register, ORed into the asynchronous input of each domain's reset
       synchronizer. Bit 6 goes to the eth_rx reset sequence of the Ethernet port and is
       cleared when the request that set it ends, because no later request can arrive while
       eth_rx is held.
   * - ``geo_addr``
     - 6
     - in
     - strap pins
   * - ``phy_reset_n``, ``phy_mdc``
     - 1 each
     - out
     - PHY pins
   * - ``phy_mdio_out``, ``phy_mdio_oe``, ``phy_mdio_in``
     - 1 each
     - out, out, in
     - MDIO, the tristate buffer is placed in ``jf_top``
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``
     - 1 each
     - out, out, in
     - flash pins, the clock leaves through USRMCLK
   * - ``reconfig_n``
     - 1
     - out
     - looped to PROGRAMN on the board

PHY management
--------------

``phy_reset_n`` is low for ``PHY_RESET_CYCLES`` (1,250,000 eth cycles, 10 ms) after the eth
reset. When a request ends with ``PHY_CONTROL`` bit 0 set, a timer of ``PHY_RESET_WAIT``
(125,000 cycles, 1 ms) starts, which lets the response leave through the PHY, and then the
pin is low for another ``PHY_RESET_CYCLES``. The bit is cleared when the pin rises, and writes
to it are ignored from the end of the request until then. Both counts are parameters of
``jf_top`` so that the top-level testbench can shorten them.

The range state also refuses the writes that would cut the register bus off, with status 4:
the management writes to registers 0, 4 and 9 that the register map lists, a ``MAC_HIGH``
with the group bit set, and an ``IP_ADDRESS`` in 0.0.0.0/8 (other than 0), 127.0.0.0/8 or from
224.0.0.0 up.

MDC is the eth clock divided by 64 (1.95 MHz, 512 ns). A frame is 32 preamble bits, start,
opcode, PHY address, register address, turnaround and 16 data bits, followed by one idle bit
with MDIO released. MDIO changes 72 ns after the falling edge of MDC, 184 ns before the rising
edge on which the PHY samples it. For a read, MDIO is released from the first
turnaround bit, and each data bit is sampled in the eth cycle before the rising edge, about
500 ns after the PHY's own rising edge, against the 300 ns at most that clause 22 allows the
PHY. A frame takes 65 MDC periods (33.3 us). The data read is copied to ``MDIO_ACCESS`` bits
15 to 0 at the end of the frame.

Reboot
------

A write of 1 to ``COMMAND`` bit 1 arms the reboot. When the last command of the request
completes, a timer of 125,000 eth cycles (1 ms) starts, and then ``reconfig_n`` is low for 125
cycles (1 us). The response of the request leaves within tens of microseconds, also behind a
readout datagram, so it is on the wire before ``reconfig_n`` falls. We measure the 1 ms from
the end of the request because the register file does not see the response leave.

Configuration flash
-------------------

We assume a Winbond W25Q128JV, a 128 Mbit (16 MB) SPI NOR flash with 256-byte pages and
64 KB blocks, which is the size commonly fitted next to the larger ECP5 parts. An uncompressed
LFE5U-85F bitstream is 1,927,725 bytes (measured with ecppack on a test design), so each image
region holds about twice that. The part must be confirmed for the board.

.. list-table:: Flash commands used
   :header-rows: 1

   * - Operation
     - Opcode
     - Bytes sent after the opcode
     - Bytes received
   * - write enable
     - 0x06
     - none
     - none
   * - read status register 1
     - 0x05
     - none
     - 1, bit 0 is BUSY
   * - read data
     - 0x03
     - address (3)
     - 256
   * - page program
     - 0x02
     - address (3), 256 data bytes
     - none
   * - 64 KB block erase
     - 0xD8
     - address (3)
     - none
   * - JEDEC identification
     - 0x9F
     - none
     - 3 (0xEF, 0x40, 0x18 for this part)

The clock is the eth clock divided by 8 (15.625 MHz, 64 ns) in SPI mode 0. ``flash_mosi``
changes with the falling clock edge, and ``flash_miso`` is registered every eth cycle and
taken one eth cycle before the falling edge, 56 ns after the edge that launched it. Chip select
is high for 8 eth cycles (64 ns) between commands. These figures are inside the limits that we
rely on from the W25Q128JV datasheet (AC Electrical Characteristics, to be checked against the
revision used for the board): clock up to 50 MHz for command 0x03, chip select high at least 50
ns, output valid at most 6 ns after the falling clock edge.

.. list-table:: Flash operations
   :header-rows: 1

   * - ``FLASH_COMMAND``
     - Sequence
     - Time
   * - 1 read page
     - 0x03, page address, 256 bytes into the buffer
     - 134 us
   * - 2 program page
     - 0x06, then 0x02 with the buffer, then 0x05 until BUSY clears
     - 134 us plus the page program time (3 ms at most)
   * - 3 erase 64 KB
     - 0x06, then 0xD8, then 0x05 until BUSY clears
     - the block erase time (2 s at most)
   * - 4 identify
     - 0x9F, three bytes into buffer word 0 bits 31 to 8, bits 7 to 0 are 0
     - 2 us

A page command uses ``FLASH_ADDRESS`` bits 23 to 8 and sends 0 as the low byte, and an erase
uses bits 23 to 16. The buffer keeps the data of the last read until it is written. The RAM
has no reset, so each word has a written bit, cleared by the eth reset, and a word not written
since then reads 0 as the Register map requires. While
``FLASH_STATUS`` bit 0 is set, writes to ``FLASH_ADDRESS``, ``FLASH_COMMAND`` and
``FLASH_BUFFER`` and reads of ``FLASH_BUFFER`` answer status 5. ``FLASH_COMMAND`` values 0 and
5 to 7 answer status 4. Bit 2 is set when a command ends normally, and bits 1 and 2 are cleared
by the next command that is taken. A flash that still reports BUSY after 2^29 eth cycles
(4.3 s) ends the command with bit 2 clear, so a missing or stuck flash never holds the
controller.

Flash layout
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Bytes
     - Content
   * - fallback
     - 0x000000 to 0x3FFFFF
     - fallback image, written only by a cable. Program and erase are refused.
   * - main
     - 0x400000 to 0x7FFFFF
     - main image, written remotely through the register bus
   * - free
     - 0x800000 to 0xFFFFFF
     - unused

The controller refuses a program or erase whose address bits 23 and 22 are both 0, which is
exactly the fallback region, because a 256-byte page and a 64 KB block never straddle 0x400000.

``scripts/flash_image.py`` builds the flash image from the two bitstreams with ecpmulti. It
places the fallback at 0 and the main image at 0x400000, reads the result back and fails when
either image is not where the layout puts it, when a bitstream is too large for its region or
is not for the LFE5U-85F, or when the image is larger than the flash. The script was seen to
fail on a missing bitstream, on a 5 MB fallback and on a file without a bitstream header.

Fallback boot
~~~~~~~~~~~~~

ecpmulti marks the image at address 0 for multiple boot, with the next image at 0x400000.
We rely on the ECP5 configuration behaviour described in the ECP5 and ECP5-5G sysCONFIG Usage
Guide (sections on Dual Boot and Multi-Boot), which we could not consult while writing this
note:

- at power-up the device configures from address 0, which holds the fallback image
- a low pulse on PROGRAMN loads the next image of the chain, here the main image
- when the image being loaded fails its CRC or preamble check, the device loads the golden
  image at address 0 instead of staying unconfigured

With these, a main image that fails its check boots the fallback, which still answers on the
register bus and can rewrite the main region. The fallback itself is never written remotely.
Note that on this reading the board starts in the fallback after every power cycle and reaches
the main image only after a ``COMMAND`` bit 1 reboot. The golden option of ecpmulti would put
the main image first, but the installed ecpmulti stops with an exception on every combination
of that option that we tried, so it is not used. Both points must be checked on a board
before a remote update is used.

Unit tests of the handshakes
----------------------------

Two tests of ``tests/units/control`` place a proc reset or a counter clear at a chosen cycle of
the handshakes and watch the link registers to see where it fell.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus and check
   * - ``reset_in_acknowledge``
     - A proc reset in the capture cycle of a settings transfer, after its acknowledge has left
       proc, while it is in ``settings_acknowledge_meta``, in the cycle of its arrival and after
       it, each at three phases. Every transfer end must follow a capture, no transfer may stay
       open for more than 40 eth cycles, and after the release the first access, the setting in
       flight, a new setting and a clear must all get through.
   * - ``clear_snapshot``
     - 600 clears of a proc count of 1, 500 of them with bunch held in reset, each followed in
       the same request by a read that is taken in the first cycle after ``reg_done`` and must
       return 0. The eth period is 0.1% long, so the clears meet every phase against proc.

``reset_in_acknowledge`` failed on a copy of the design whose eth side of the settings link is
not reset by proc, with transfer ends without a capture, transfers left open and settings lost
at 8 of its 15 resets. ``clear_snapshot`` failed on a copy that ends the clear at the
acknowledge, with reads of 1 after 16 of the 500 clears with bunch in reset. A copy that waits
for one snapshot passes it, because the next snapshot arrives before the earliest read after
the clear samples the snapshot register.

Resources and timing
--------------------

We time ``reg_file`` with its links, PHY management and flash controller out of context at
grade 8 with ``make ooc UNIT=reg_file`` and a clock table that gives ``clk_eth`` 125 MHz,
``clk_proc`` 120 MHz and ``clk_bunch`` 40 MHz. All four seeds pass with every clock at least a
third above its frequency.

.. list-table:: Out of context, grade 8
   :header-rows: 1

   * - Seed
     - ``clk_eth`` (MHz)
     - ``clk_proc`` (MHz)
     - ``clk_bunch`` (MHz)
   * - 1
     - 173.9
     - 239.0
     - 399.8
   * - 2
     - 174.6
     - 232.6
     - 469.3
   * - 3
     - 179.3
     - 244.3
     - 374.4
   * - 4
     - 180.9
     - 196.7
     - 387.6

Synthesis gives 2,450 LUT4, 160 CCU2C, 3,526 flip-flops and 32 TRELLIS_DPR16X4 for the page
buffer, and no block RAM. The read multiplexer over about 1,200 bits takes roughly 1,300 of
the LUTs, and the three copies of the settings image and the two copies of the snapshot take
about 2,300 of the flip-flops. Note that the requirements give 3,000 LUTs to the Ethernet port
and the register bus together, so this block leaves too little for the port. The cheapest cut
we see is to read the proc counters on demand through a small request to proc instead of
keeping a full snapshot in eth, which would change the snapshot rule of Settings crossing.

The page buffer sat in a DP16KD at first, which saved about 230 LUTs. Under Verilator the
DP16KD model of ``sim/ecp5`` reported a port B read colliding with the port A write of the same
edge, although the read enable was low in that cycle, and returned its collision pattern for
the word just written. The buffer therefore moved to distributed RAM, and it can move back
once the model has been checked.

Three paths were cut by pipelining to reach these figures: the read slot is decoded in one
cycle and turned into the one-hot select in the next, the page buffer registers its read
address before the RAM and its word after it, and the buffer word joins the read value one
cycle after the other registers.
