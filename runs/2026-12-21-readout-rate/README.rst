Full-length readout rate run
============================

We ran the board-level testbench scenario ``tb_readout_rate`` in Verilator on the RTL of commit
``25472a0`` (``python3 sim/tb/run.py tb_readout_rate``, 445 us simulated in 52 s). It sends
44 events, one every 24 crossings, with every tower non-zero, an own accept on every event at
the longest accept latency (256 crossings), their trigger types 12 crossings later, and drains
the Ethernet port at line rate through the RGMII host at the pins. ``BUSY_EVENTS`` is 6 and the
word levels are 1200 and 400. Every record left exactly 1000.000 ns after its event. The
readout part fails against the model: 32 of 44 fragments match, and the counters and the BUSY
timing differ.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - events, own accepts at 256 crossings
     - 44, 44
   * - accepts taken, ignored
     - 39, 5
   * - fragments and datagrams, of them buffer overflows
     - 39, 16
   * - datagrams on the wire
     - 78.282 to 364.890 us, 8,299 words, 115.8 MB/s of payload
   * - BUSY asserted
     - 74.343 us, where the model's E reaches 6
   * - BUSY released
     - 350.702 us, where the model's W is still 569 (release level 400)
   * - record latency
     - 1000.000 ns for every event

Cause
-----

- The readout unit keeps at most 32 own accepts outstanding and counts a further one as
  ignored. L1IDs 38, 39, 41, 42 and 43 were ignored, although the specification's causes for
  an ignored accept (Accepts and event numbers) do not include a full queue.
- The board frees an event buffer slot at least 200 proc cycles later than the model once the
  fragment FIFO has room, so it lets events 21 to 23 overflow where the model lets 22 to 25
  overflow, and the later copies fall on other events. A builder that waits for room for the
  whole fragment before it writes would explain it.
- The release of BUSY follows from the same late commits.

What follows
------------

The queue limit goes into the specification and the model with its reason, or the queue is
sized so that only the buffer can refuse an accept, and the builder writes each word as room
comes. The rate run is then repeated. Icarus was not run, and no ECR falls inside a partial
fragment in this scenario.

Repeated after the fix
----------------------

The accept queue now holds 64 entries and the fragment builder writes one word per cycle as
room comes (doc/microarchitecture/readout.rst). We repeated the scenario on the RTL of commit
``fc9cd57`` with ``python3 sim/tb/run.py --all`` in Verilator, on a copy of that commit. Every
fragment, counter and BUSY change now agrees with the model.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``25472a0``
     - ``fc9cd57``
   * - accepts taken, ignored
     - 39, 5
     - 44, 0
   * - fragments equal to the model
     - 32 of 44
     - 44 of 44
   * - datagrams, of them buffer overflows
     - 39, 16
     - 44, 21
   * - datagrams on the wire
     - 78.282 to 364.890 us, 8,299 words, 115.8 MB/s
     - 77.962 to 370.130 us, 8,384 words, 114.8 MB/s
   * - BUSY asserted
     - 74.343 us, model ``E`` 6
     - 74.343 us, model ``E`` 6
   * - BUSY released
     - 350.702 us, model ``W`` 569
     - 351.660 us, model ``W`` 407 (release level 400)
   * - record latency
     - 1000.000 ns
     - 1000.000 ns

BUSY drops for one bunch cycle at 74.918 us while the model's ``E`` is still 6, and rises
again at 74.943 us. It lies inside the check's allowance of 60 proc cycles and is listed as
an open point of the readout unit. ``tb_readout_zs_busy`` passes in the same run. Icarus was
not run on this scenario.
