Configuration unit
==================

The configuration unit ``slc_cfg`` has one half on each clock. ``slc_cfg_regs`` holds the AHB-Lite slave and the software registers on hclk. ``slc_cfg_core`` runs on clk and holds the core's copies of the window settings, one state machine for each window, the issue of preload and sweep commands, the core's copy of the locked-ID set, and the collection of errors. The two halves meet only through the crossings listed below. The registers seen by software are those of *Interface of slc*, section Configuration registers. These notes describe how they are built.

Fabric side
-----------

The slave has no wait states. An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and a NONSEQ or SEQ transfer are present. Every decision to refuse a transfer is made in the address phase and registered, so ``ahb_hreadyout`` and ``ahb_hresp`` come from flip-flops in the first cycle of an ERROR. A refused transfer changes nothing.

- A size other than a word, an address that is not a register (0x18, 0x1C, 0x60 and above, or bits 1:0 not zero) and a refused write get the two-cycle ERROR.
- The refusal rules are evaluated on the register values that will hold after the write now in its data phase. A write of WIN_BASE that directly follows a write of ENABLE = 1 to the same window is therefore refused, as it would be a cycle later.
- Writes to STATUS and WIN_STATUS are taken with OKAY and ignored, because the specification lists no refusal for them.
- Read data is a multiplexer of the registers, selected by the registered address of the data phase.

A WIN_SIZE code above 4 is the one refusal that depends on write data, which the slave sees only in the data phase. That write is dropped with OKAY and the register keeps its value, so ``ahb_hreadyout`` and ``ahb_hresp`` stay flip-flop outputs and no path runs from an AHB input to an AHB output.

Register storage
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - storage
     - cleared by
   * - LOCK_IDS
     - 16 flip-flops behind a clock gate
     - hresetn
   * - STATUS
     - CORE_READY is the synchronized ``core_ready`` level. IDS_PENDING is set by a LOCK_IDS write, and also while the core's copy may differ from a set that is not empty, until the core acknowledges
     - rst_core_n as sampled on hclk (CORE_READY)
   * - IRQ_STATUS, IRQ_ENABLE
     - 7 bits each. Events from the core are ORed in once for each snapshot, LOCK_LOST on the fabric side. A new event wins over a clear in the same cycle
     - hresetn
   * - ERR_LOG, ERR_COUNT
     - fabric copies, built up from snapshots. A write clears the copy at once
     - hresetn
   * - WIN_BASE, WIN_SIZE
     - 24 bits behind a clock gate for each base, 3 bits for each size
     - hresetn
   * - WIN_CTRL.ENABLE
     - one bit for each window
     - hresetn or rst_core_n
   * - WIN_STATUS
     - the state and echo of the last snapshot, and BUSY formed from them
     - hresetn or rst_core_n

``cfg_irq`` is a flip-flop loaded with the OR of the next values of IRQ_STATUS and IRQ_ENABLE, so it agrees with the two registers in every cycle.

Windows
-------

Enable crossing
~~~~~~~~~~~~~~~

Each window has three values on the fabric side: ENABLE as written, the level ``window_enable`` sent to the core, and the echo of that level returned in the snapshot. The level follows ENABLE only while it equals the echo, that is once the core has taken its last change. A short pulse of ENABLE is therefore seen by the core in full, and the core never misses an edge at any ratio of the clocks.

When the level rises, WIN_BASE and WIN_SIZE are copied into held registers (``held_base`` and ``held_size``). They change only at the next rise, which needs the fall before it to have been echoed. The core loads its own copy from the held registers only while its synchronized enable is high, so the held values are stable whenever the core reads them. Software may therefore write WIN_BASE and WIN_SIZE whenever the specification allows, including during a sweep with a new ENABLE pending.

BUSY is 1 while ENABLE differs from the level, while the level differs from the echo, or while the state reads PRELOADING or SWEEPING.

Core state machine
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - reads as
     - leaves when
   * - DISABLED
     - 0 DISABLED
     - the synchronized enable is high: the copy is loaded and the window goes to PRELOAD_WAIT
   * - PRELOAD_WAIT
     - 1 PRELOADING
     - the preload command is accepted (PRELOADING), or the enable falls before the command is presented (DISABLED)
   * - PRELOADING
     - 1 PRELOADING
     - ``win_done_valid``: ACTIVE, or FAILED with ``win_done_fail``. If the enable falls first, ABORTING
   * - ACTIVE
     - 2 ACTIVE
     - the enable falls: SWEEP_WAIT
   * - FAILED
     - 4 FAILED
     - the enable falls: SWEEP_WAIT
   * - ABORTING
     - 3 SWEEPING
     - ``win_done_valid`` of the aborted preload: SWEEP_WAIT
   * - SWEEP_WAIT
     - 3 SWEEPING
     - the sweep command is accepted, which is offered only while ``win_locked_busy[w]`` is 0
   * - SWEEPING
     - 3 SWEEPING
     - ``win_done_valid``: PRELOAD_WAIT with a fresh copy if the enable is high, else DISABLED

``win_active[w]`` is the AND of the ACTIVE state and the synchronized enable, so locked service ends in the cycle that the enable falls. A fabric reset clears the enable synchronizer through the core's link reset at the second clk edge after hresetn falls, and locked service ends at that edge. ``win_cmd_abort`` is high while any window is ABORTING. Only the window whose preload is outstanding can be in that state.

The core copy of the base is stored with the bits below the window's size cleared, so ``win_base`` and ``win_cmd_base`` are always aligned to the size.

The echo is a register of the synchronized enable, loaded on the same edge as the state. A snapshot therefore never shows a pair that the state machine has not reached, for example DISABLED with the echo high.

Command issue
~~~~~~~~~~~~~

One command is outstanding at a time. When no command is presented or outstanding, the issuer chooses among the windows in SWEEP_WAIT whose locked reads have retired, then among those in PRELOAD_WAIT with the enable high, the lowest window first in each group. It registers the window, the kind, and the window's copy of base and size, and holds ``win_cmd_valid`` and these fields until ``win_cmd_ready``. The command is outstanding from acceptance to ``win_done_valid``. A fabric reset clears the window copies but not the command registers, so a presented command stays stable.

Locked-ID set
-------------

The set crosses by a toggle handshake. A write of LOCK_IDS is accepted only while every window reads DISABLED with its ENABLE, level and echo low, and while CORE_READY is 1. The fabric side then, once the previous handshake has ended and CORE_READY is 1, copies LOCK_IDS into ``ids_value`` and toggles ``ids_request``. The core sees the synchronized toggle, raises ``ids_hold``, lets one cycle pass, waits for ``reads_idle``, loads ``lock_ids`` from ``ids_value``, drops ``ids_hold`` and toggles ``ids_acknowledge``. IDS_PENDING reads 1 from the write until the acknowledge is seen on hclk. Two writes in quick succession send the last value.

Either reset empties the core's set. After a core reset alone the fabric side sends LOCK_IDS again once CORE_READY returns, if it is not empty.

Status snapshot
---------------

Everything the core reports crosses in one snapshot, exchanged continuously by a toggle handshake. The fabric side toggles ``snapshot_request``. The core captures the snapshot registers on the synchronized toggle, once its end of the link is up, and toggles ``snapshot_acknowledge``. The fabric side loads the snapshot when the acknowledge equals its request and toggles again in the same cycle. The core does not change the snapshot between its capture and the next request, so each snapshot is loaded once and whole. A round takes about three clk and three hclk cycles.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - use on the fabric side
   * - ``snapshot_state``
     - 4 x 3
     - WIN_STATUS state
   * - ``snapshot_enable``
     - 4
     - echo of the enable levels
   * - ``snapshot_events``
     - 6
     - ORed into IRQ_STATUS bits 0 to 4 and 6
   * - ``snapshot_corrected``, ``snapshot_logged``
     - 16 + 16
     - added to the ERR_COUNT fields with saturation
   * - ``snapshot_log_valid``, ``snapshot_log_kind``, ``snapshot_log_where``
     - 1 + 3 + 11
     - replaces ERR_LOG when valid

Error collection
~~~~~~~~~~~~~~~~

``err_corrected``, ``err_valid`` and the ``err_where`` of the lowest valid kind are registered on entry, so the adders start from flip-flops. Between two captures the core accumulates the events, the number of corrected beats and of logged errors (each saturating at 16 bits, several kinds in one cycle counting each), and the last logged error. A capture takes the accumulated values with the current cycle's input and restarts from zero. An uncorrectable error in a dirty victim (kind 5) sets DATA_ERROR in IRQ_STATUS, as it is an uncorrectable data error. PRELOAD_FAIL is set when a preload ends with ``win_done_fail`` while its window is still enabled. A failure reported for an aborted preload is not counted.

Resets
------

Each reset reaches the other domain as a level, sampled there by a two-flip-flop ``slc_sync`` that no reset clears. The fabric side sends ``fabric_rst_held_n``, an hclk register that hresetn clears, and the core side sends ``core_rst_held_n``, a clk register that rst_core_n clears. Each side ANDs its own reset with the other's sampled level into a link reset, which clears both ends of every handshake and the state that depends on them. Both ends of a handshake are therefore cleared by either reset, and both toggles restart from zero.

A side keeps its held level low, and its own end of the links in reset, until it sees on its own clock that the other side has sampled the level low. The sampled level goes back through a second two-flop sampler without reset (``u_fabric_reset_echo`` on hclk, ``u_core_reset_echo`` on clk). Two flip-flops that the side's own reset clears (``fabric_rst_fresh``, ``core_rst_fresh``) let the side take the echo only from the third edge after its reset lets go, when both of the sampler's flip-flops hold samples taken since the reset fell. When the echo shows the level low, the other end has been cleared for this reset, so neither end leaves a reset before the other end is cleared, whatever the width of the pulse on rst_n or hresetn and the phase of the clocks. The held level then rises, and the other side releases its end at the second edge of its clock after that. With the other side already clear, a side's end leaves reset at the third edge of its own clock after its reset synchronizer releases (after hresetn rises, for the fabric).

ENABLE is the one register on ``fabric_clear_n``, which is hresetn and the sampled core reset without the wait. A core reset therefore clears it, and the first AHB transfer after hresetn is kept. The other software registers follow hresetn alone. An ENABLE written before the link is up reads BUSY until the level reaches the core. Snapshots and ID launches start at the hclk edge after the fabric's link reset ends (``link_alive``), so none is taken from, or lost in, an end that is still held.

A reset of the other domain reaches the link registers only through the sampler's output, so it clears them at the second edge of their own clock after it was asserted, and never between edges. Registers that take their next values from the link registers therefore see a consistent state at every edge. The samplers and the echo samplers hold no reset, and they settle within two edges of power-up while the side's own reset still holds its link reset low.

The other side may load the data of a qualified crossing until it has seen the reset, so these registers keep their values through a reset of their own side and are cleared only once the echo shows that the other side has seen it. They leave that reset when the side's held level rises, together with the side's end of the links. The echo itself returns two edges of each clock later, and a window setting or LOCK_IDS written in the first AHB transfers after hresetn is loaded before then. The held level rises only while the echo is low, so the clear always comes first. The crossing table gives how long each one is stable.

- ``held_base``, ``held_size`` and ``ids_value`` are cleared by ``fabric_sent_rst_n``, which is low while both the fabric's echo (``u_fabric_reset_echo``) and ``fabric_rst_held_n`` are low.
- The snapshot registers, ``snapshot_acknowledge`` and ``ids_acknowledge`` are cleared by ``core_sent_rst_n``, which is hresetn as sampled on clk, or low while both the core's echo (``u_core_reset_echo``) and ``core_rst_held_n`` are low. The acknowledges are held too, because the fabric would take a fall of either as the end of a handshake.

A capture waits for the core's own ``link_alive``, which the core's link reset clears at once, so the snapshot stays as it was from the fall of rst_n until the fabric's link reset. Both clears come before the side's own link reset ends, so after a reset the first snapshot is that of a cleared core and each count is added once.

.. list-table::
   :header-rows: 1

   * - reset
     - fabric side (hclk)
     - core side (clk)
   * - hresetn alone
     - Every register returns to its reset value, the held settings and ``ids_value`` once the core has seen the reset. The slave takes a transfer in the first cycle after release, because hresetn is used directly. The CORE_READY synchronizer is reset only by the core reset as sampled on hclk, so it is valid in that first cycle. The link registers stay cleared until the core's clear has been seen, the third hclk edge after release at the earliest.
     - At the second clk edge after hresetn falls, the link reset clears the enable synchronizers, the window copies, ``lock_ids``, the ID handshake, the error accumulators and the snapshot. The window state machines and the command issue keep running, see every window disabled and sweep each one once its locked reads have retired.
   * - rst_core_n alone
     - At the second hclk edge after rst_n falls, the link reset clears ENABLE, the enable levels, the state and echo copies, both handshakes and the CORE_READY synchronizer, so every window reads DISABLED. Until then the fabric side runs as before, and a command gets OKAY or ERROR as CORE_READY reads in its cycle. LOCK_LOST is set on the first hclk edge of the link reset if any window was not DISABLED or had ENABLE, level or echo high in the cycle before. The software registers keep their values. Commands get ERROR while CORE_READY is 0. The link reset ends at the second hclk edge after the core has seen it.
     - Everything is cleared, the snapshot and both acknowledges once the fabric has seen the reset. The link registers stay cleared until the fabric's clear has been seen, the third clk edge after rst_core_n rises at the earliest.

After a fabric reset the windows read DISABLED until the first snapshot arrives, and then show the sweeps that are still running.

In test mode (``test_mode`` = 1) each link reset takes the other domain's reset port in place of the sampled level, so in the shift mode the other domain's raw reset reaches the link resets.

Clock gates
-----------

Every gate is an ``slc_clock_gate`` with ``scan_en`` as its test enable. No synchronizer flip-flop is behind a gate.

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - registers
     - enable
   * - ``u_regs.g_window[w].u_base_gate``
     - hclk
     - WIN_BASE(w)
     - write of WIN_BASE(w)
   * - ``u_regs.g_window[w].u_held_gate``
     - hclk
     - held base and size of window w
     - rise of the enable level
   * - ``u_regs.u_lock_ids_gate``
     - hclk
     - LOCK_IDS
     - write of LOCK_IDS
   * - ``u_regs.u_ids_value_gate``
     - hclk
     - ``ids_value``
     - start of an ID handshake
   * - ``u_core.g_window[w].u_copy_gate``
     - clk
     - core copy of window w
     - load of the copy
   * - ``u_core.u_command_gate``
     - clk
     - command window, kind, base and size
     - choice of a command
   * - ``u_core.u_lock_ids_gate``
     - clk
     - ``lock_ids``
     - load of the set
   * - ``u_core.u_snapshot_gate``
     - clk
     - snapshot registers
     - capture

Crossings
---------

Every signal that crosses between hclk and clk is listed here with its scheme, by its name inside ``slc_cfg``. Each name must be prefixed with the path of the ``slc_cfg`` instance in the ``[[crossing]]`` entries. The functional mode holds ``test_mode`` and ``scan_en`` at 0.

.. list-table::
   :header-rows: 1

   * - source
     - direction
     - scheme
     - first stage or qualifier
   * - ``fabric_rst_held_n``
     - hclk to clk
     - synchroniser, level
     - ``u_fabric_reset_sync``
   * - ``core_rst_held_n``
     - clk to hclk
     - synchroniser, level
     - ``u_core_reset_sync``
   * - ``u_fabric_reset_sync.q``
     - clk to hclk
     - synchroniser, level
     - ``u_fabric_reset_echo``
   * - ``u_core_reset_sync.q``
     - hclk to clk
     - synchroniser, level
     - ``u_core_reset_echo``
   * - ``u_regs.window_enable[3:0]``
     - hclk to clk
     - synchroniser, levels
     - ``u_core.u_enable_sync``
   * - ``u_regs.ids_request``, ``u_regs.snapshot_request``
     - hclk to clk
     - synchroniser, toggles
     - ``u_core.u_handshake_sync``
   * - ``u_core.ids_acknowledge``, ``u_core.snapshot_acknowledge``
     - clk to hclk
     - synchroniser, toggles
     - ``u_regs.u_handshake_sync``
   * - ``u_core.core_ready_level``
     - clk to hclk
     - synchroniser, level
     - ``u_regs.u_ready_sync``
   * - ``u_regs.g_window[w].held_base``, ``u_regs.g_window[w].held_size``
     - hclk to clk
     - qualified
     - the clock gate ``u_core.g_window[w].u_copy_gate``, enabled from ``u_core.u_enable_sync``. Stable from a rise of the level to the next rise, and through hresetn until the fabric's echo shows the core cleared.
   * - ``u_regs.ids_value``
     - hclk to clk
     - qualified
     - the clock gate ``u_core.u_lock_ids_gate``, enabled from the ID request synchronizer. Stable from a launch to the next, which waits for the acknowledge, and through hresetn until the fabric's echo shows the core cleared.
   * - ``u_core.snapshot_*``
     - clk to hclk
     - qualified
     - the load of the snapshot copy, enabled from the acknowledge synchronizer. Stable from a capture to the next, which waits for the next request, and through rst_n until the core's echo shows the fabric cleared.
   * - ``test_mode``, ``scan_en``
     - both
     - static
     - constant in each mode

With names relative to ``slc_cfg``, the entries read:

.. code-block:: toml

   [[crossing]]
   scheme = "synchroniser"
   from = ["fabric_rst_held_n", "core_rst_held_n"]
   to = ["u_fabric_reset_sync.meta", "u_core_reset_sync.meta"]
   reason = "each reset is sampled as a level in the other domain, so it clears the link registers only at a clock edge"

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_fabric_reset_sync.q", "u_core_reset_sync.q"]
   to = ["u_fabric_reset_echo.meta", "u_core_reset_echo.meta"]
   reason = "each sampled reset returns to its own domain, which leaves the reset only once the other end is cleared"

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_regs.window_enable*", "u_regs.ids_request", "u_regs.snapshot_request",
           "u_core.ids_acknowledge", "u_core.snapshot_acknowledge", "u_core.core_ready_level"]
   reason = "levels and toggles through two flip-flops"

   [[crossing]]
   scheme = "qualified"
   from = ["u_regs.g_window*held*", "u_regs.ids_value*", "u_core.snapshot_*"]
   reason = "held values loaded under a synchronized enable or acknowledge"

At the top level ``rst_core_n`` is the output of the core reset synchronizer, not a port. In the shift mode the reset bypass needs an entry of scheme other for that mode.

Every crossing path, resets included, is bounded in the constraints by the maximum delay of the specification. The held values and the snapshot change at least one destination cycle before they are loaded, so that bound keeps them stable at the load.
