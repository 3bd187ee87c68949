=========
Interface
=========

This is what the ``pnc`` block shows at its ports and in its ring registers.
It is written to verify from: every rule that a testbench needs is here or in
the design specification, once.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Edge
     - Clock
     - Function
   * - ``clk``
     - in
     - north
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - north
     - async
     - core reset, active low, asserted asynchronously
   * - ``adv_en``
     - in
     - north
     - clk
     - advance enable; input delay 490 ps
   * - ``sym_in[255:0]``
     - in
     - west
     - clk
     - 16 symbols, lane L at [16L+15:16L], I in the upper byte; lane 0 at
       the south end; input delay 400 ps
   * - ``sym_out[255:0]``
     - out
     - east
     - clk
     - 16 derotated symbols, same lane order; output delay 355 ps
   * - ``ring_clk``
     - in
     - north
     -
     - ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - north
     - async
     - ring reset, active low, asserted asynchronously
   * - ``ring_in_valid``, ``ring_in_data[47:0]``
     - in
     - north
     - ring_clk
     - incoming flit; input delay 2.0 ns
   * - ``ring_out_valid``, ``ring_out_data[47:0]``
     - out
     - north
     - ring_clk
     - outgoing flit; output delay 2.0 ns, 10 fF load
   * - ``ring_node_id[5:0]``
     - in
     - north
     - static
     - node number, a strap tied at the hub top; must not change while
       either reset is released
   * - ``scan_en``
     - in
     - south
     - static
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - south
     - static
     - 1 in scan test, where the reset pins bypass the synchronizers
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - south
     - clk, ring_clk
     - scan chains 0 to 6 on ``clk``, 7 on ``ring_clk``; ``scan_out`` is 0
       while ``scan_en`` is 0

Symbol ports
------------

``adv_en`` is sampled at every ``clk`` edge. A cycle that follows a cycle
with ``adv_en`` high is an enabled cycle, and the edge that ends it is a step.
At each step the block takes ``sym_in`` and changes ``sym_out``; between steps
``sym_out`` holds. So a neighbour built alike, which samples ``sym_out`` at its
own steps, stays in lock-step with the block through any pattern of gaps.

The symbol vector taken at step n leaves at step n + D + 6, where D is the
applied delay (default 24). Output is zero until the first symbol that has
passed the delay line since the core's reset state ended, and also for any
symbol read from a delay-line word not written since then.

While the core is in its reset state (``rst_n`` low, and afterwards until its
configuration has been loaded), ``adv_en`` is ignored and ``sym_out`` is zero
after the first edge.

Ring
====

The ring is one daisy chain through the hub; this block is one node of it.
A flit is 48 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - operation: 0 write, 1 read, 2 response, 3 reserved
   * - 45:40
     - node number
   * - 39:32
     - register address
   * - 31:0
     - data

A valid write or read whose node number equals ``ring_node_id`` is turned
into a response in the same slot: the operation becomes 2, node and address
stay, and the data is the register's value for a read, or the written data
unchanged for a write. Every other valid flit, responses and reserved ones
included, passes unchanged. ``ring_out_valid`` follows ``ring_in_valid`` two
``ring_clk`` cycles later; the data of a flit that is not valid is not
specified.

Flits take effect in ring order, one a cycle, so back-to-back requests behave
as if issued one at a time: a read right after a write to the same register
returns the new value.

From the first ``ring_clk`` edge after ``ring_rst_n`` falls until two
``ring_clk`` cycles after its release, the node forwards nothing
(``ring_out_valid`` is 0). A flit that
arrives then is lost.

Registers
=========

Addresses are bytes of the flit's address field; each register is 32 bits.
Unlisted addresses read 0 and ignore writes, and unlisted bits read 0.
Configuration registers are shadows in the ring domain: a write changes only
the shadow, and an apply copies every shadow to the core at once.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 20 48

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x504E4301 (1.0), 0x504E4302 (1.1 to 1.4), 0x504E4303 (1.5),
       0x504E4304 (1.6)
     - block identifier and release (IDs, below)
   * - 0x01
     - NODE
     - RO
     -
     - [5:0] ``ring_node_id``; [12:8] TONE_TAPS
   * - 0x04
     - DELAY
     - RW
     - 24
     - [6:0] D, delay-line length in steps; a write below 16 stores 16
       (release 1.6: [5:0], below)
   * - 0x05
     - FRAC_DELAY
     - RW
     - 0
     - [6:0] W, fractional delay in 1/128 cycle
   * - 0x06
     - LOOP_GAIN
     - RW
     - 0x00100904
     - [4:0] k1, [12:8] k2, [20:16] k3: the loop filter's right shifts
   * - 0x07
     - LOCK
     - RW
     - 0x00400400
     - [15:0] threshold on abs(e); [23:16] length in steps;
       [24] squelch (release 1.1, reads 0 in release 1.0)
   * - 0x08
     - HISTORY
     - RW
     - 0x00008000
     - [7:0] decimation; [15:8] post, records after a trigger;
       [16] trigger_on_loss (release 1.6: reset 0x00004000, post at most
       127, below)
   * - 0x10 + i
     - COEF_i (i = 0..7)
     - RW
     - floor(1024/T)
     - [11:0] coefficient c_i, two's complement in 2^-10; for i >= ceil(T/2)
       the register reads 0 and ignores writes
   * - 0x20
     - APPLY
     - W: command; R: status
     - 0
     - write: start an apply (data ignored). Read: [0] busy, a transfer in
       flight; [1] queued, a merged apply waits; [2] core_in_reset;
       [3] config_needed, the core asks for configuration; [15:8] number of
       transfers acknowledged since the ring reset, modulo 256, automatic
       ones included. config_needed reads 1 from a core reset until a
       configuration has landed; busy and queued read 0 while
       core_in_reset is 1 (releases 1.5.1 and 1.6.1, below)
   * - 0x21
     - HISTORY_CMD
     - W: command; R: status
     - 0
     - write: [0] trigger, [1] arm (both: arm, then trigger). Read: [0] busy;
       [1] rejected, the last command found the channel busy
   * - 0x22
     - FETCH
     - W: command; R: status
     - 0
     - write: [2:0] kind, [15:8] history address. Read: [0] busy; [1] ready;
       [2] not_frozen; [3] core_in_reset; [4] rejected; [10:8] kind and
       [23:16] address of the last accepted FETCH write (release 1.6:
       history address modulo 128, below)
   * - 0x23
     - FETCH_DATA_LO
     - RO
     - 0
     - bits 31:0 of the fetched word
   * - 0x24
     - FETCH_DATA_HI
     - RO
     - 0
     - bits 63:32 of the fetched word

Output squelch (release 1.1)
----------------------------

Release 1.1 adds one configuration bit, LOCK[24] ``squelch``. It is a shadow
like every other field and reaches the core only through an apply. While the
applied squelch is 1, every output vector whose own phase was taken while
the PLL was out of lock leaves the block as zero, so the demapper that
follows never adapts on symbols rotated by a wrong phase. With squelch at 0,
release 1.1 behaves exactly as release 1.0: every output, history word and
ring response is the same, except the ID read and bit 24 of a LOCK read.

The rule, in steps (enabled cycles, counted from 0 after the core's reset
state ends as everywhere else):

- L(k) is ``locked`` as the lock detector evaluates it for step k:
  lock_cnt as it stands before step k, compared with LOCK.length in force
  at step k, L(k) = lock_cnt >= length. L(-3), L(-2) and L(-1) are 0 (not
  locked): they decide the vectors of steps 0, 1 and 2 after a reset, which
  are zero anyway.
- The vector that ``sym_out`` takes at step m is replaced by zero when the
  squelch in force at step m is 1 and L(m - 3) is 0.

The three steps are the distance from the phase to its own error. The vector
that leaves at step m was rotated by θ after step m - 9 (design
specification, Alignment), and the error of that θ enters lock_cnt at step
m - 4, so L(m - 3) is the first ``locked`` that includes it. A vector is
therefore judged by the lock count that includes the error of its own phase.

Consequences that a testbench can rely on:

- With a LOCK length of 0 in force from step s, L(k) = 1 for k >= s, so
  squelch has no effect on the vectors from step s + 3 on. The vectors of
  steps s to s + 2 are still judged by the length that was in force before.
- With LOCK length n >= 1, a single bad error that clears lock_cnt at step k
  zeroes the vectors from step k + 4 on, and the first vector that passes
  again is the one at step k' + 4, where k' is the step at which lock_cnt
  reaches n again. Vectors that are zero anyway (not valid, or in reset)
  stay zero.
- Squelch applied with stamp s acts on the vector taken at step s and later;
  a LOCK length applied with stamp s changes L(k) from k = s, and so the
  vectors from step s + 3 on. An apply that changes squelch in the same step
  as a change of lock is decided by the rule alone: both sides of the rule
  are taken at their own steps, with no priority between them.
- The squelch decision is held through gaps in ``adv_en``: L is carried in
  registers that advance only at steps, so a stream with gaps is
  bit-identical to the gap-free one.

Loss-of-lock flag (release 1.5)
-------------------------------

Release 1.5 adds one status bit, ``lost``, bit 4 of the status word that a
kind-1 fetch returns (Fetched words, below). The core sets it at every loss
of lock and clears it when a kind-1 fetch copies the word. A word with
``lost`` = 1 therefore tells firmware that the loop lost lock at least once
since the previous kind-1 fetch, or since the core's reset state ended, even
when it has locked again. Bit 0 ``locked`` in the same word is the state at
the copy. Apart from this bit and the ID, release 1.5 behaves as release
1.1, cycle for cycle.

A loss of lock is a step s, from L_LF + 1 on, at which lock_cnt falls to 0
while ``locked`` was 1 before the step and LOCK.length in force at step s
is not 0 (design specification, PLL). It is the event that triggers the
recorder when HISTORY.trigger_on_loss is set, but it sets ``lost`` with
trigger_on_loss at 0 too. With a LOCK length of 0 the flag never sets.

The rules, at ``clk`` edges:

- The flag sets at the edge of the loss step s itself, the edge at which
  lock_cnt goes to 0.
- It clears at the edge at which the core copies a kind-1 word. That word
  carries the flag as it stood before the edge. A loss at the same edge
  leaves the flag set, so the next kind-1 word reports it.
- Fetches of other kinds, and rejected writes to FETCH, leave it alone.
- It is 0 while the core is in its reset state and afterwards until the
  first loss. A core reset clears it, so losses before the reset are not
  reported.
- It holds through gaps in ``adv_en``, since a loss happens only at a step.
  A kind-1 fetch copied in a gap clears it as any other does.

To read it, firmware writes FETCH with kind 1, waits for ready, and reads
FETCH_DATA_LO:

.. list-table::
   :header-rows: 1

   * - [0] ``locked``
     - [4] ``lost``
     - Meaning, since the previous kind-1 fetch
   * - 1
     - 0
     - no loss, and locked at the copy
   * - 1
     - 1
     - lock lost at least once and regained by the copy
   * - 0
     - 1
     - lock lost at least once, and not locked at the copy
   * - 0
     - 0
     - no new loss, and not locked at the copy (the loop was already out
       of lock, or has not locked since the reset state ended)

Two cases need care. A kind-1 word copied at the loss step's own edge reads
``locked`` 1 and ``lost`` as it stood (0 if there was no earlier loss), and
the loss shows in the next word. When the step that brings the bad error is
followed by a gap in ``adv_en``, a word copied in that gap still reads
``locked`` 1 and ``lost`` 0, because the loss step has not happened yet.

The ID register reads 0x504E4303 in release 1.5 and 0x504E4302 in releases
1.1 to 1.4. Earlier releases read bit 4 of the status word as 0, so firmware
checks the ID before it relies on the flag.

A ring reset can drop a word that the core has already cleared the flag
for. The core copies the word and clears the flag at one ``clk`` edge, and
toggles its acknowledge. The acknowledge passes the node's two-stage
synchronizer, and the node takes the word into FETCH_DATA and sets ready at
the third ``ring_clk`` edge after the copy, two to three ``ring_clk``
cycles later. A ring reset that begins in that window returns FETCH to its
reset value (not busy, not ready, data 0), and a ``lost`` of 1 that the copy
cleared is never reported. The window opens one ``clk`` cycle before the
copy edge, because a copy that the core has started completes even while the
link to the ring goes down. A ring reset after ready has risen clears
FETCH_DATA as well, and with it a word that firmware has not yet read.
Firmware therefore takes the loss status as unknown after a ring reset. The
first kind-1 word after the reset reports every loss from the reset on.

Smaller memories (release 1.6)
------------------------------

Release 1.6 keeps release 1.5's registers and behaviour on a 64-word delay
line and a 128-word history. Only the ranges below change, and the ID.
Every other field, rule and timing is 1.5's, cycle for cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Field
     - Releases 1.0 to 1.5
     - Release 1.6
   * - DELAY.D
     - [6:0], 16 to 127; a write below 16 stores 16
     - [5:0], 16 to 63. D is taken from bits [6:0] of the write as
       before: 64 to 127 store 63, 0 to 15 store 16. Bit 6 reads 0.
   * - HISTORY.post
     - [15:8], 0 to 255, reset 128
     - [14:8], 0 to 127, reset 64. A write of 128 to 255 stores 127, and
       bit 15 reads 0.
   * - HISTORY after reset
     - 0x00008000
     - 0x00004000
   * - hp, bits [23:16] of the kind-1 word
     - 0 to 255
     - 0 to 127, advancing modulo 128; bit 23 reads 0
   * - FETCH address for kind 0, bits [15:8] of the write
     - the word at that address
     - the word at the address modulo 128 (bit 7 ignored)
   * - FETCH status, bits [23:16]
     - the address as written
     - the address as written, bit 7 included
   * - ID
     - 0x504E4301 to 0x504E4303
     - 0x504E4304

A post count of 127 keeps the record taken at the trigger: the recorder
freezes after 127 more records, when the buffer holds exactly the trigger's
record and the records after it. A kind-0 fetch of address 128 returns the
word at address 0 and one of 255 the word at 127, while FETCH's status reads
128 and 255. hp wraps after 128 records, so after 166 records since the arm
release 1.5 reads hp 166 and release 1.6 reads 38; rc counts on to 166 in
both. Once the recorder has wrapped, address a holds record a + 128 (or a
later one at every further 128), counted from the arm, where 1.5 holds
record a until it wraps at 256.

With D at most 63 the delay line still never reads and writes one address
in the same cycle. An output is zero when it is read from a delay-line word
not written since the core's reset state ended, as before, and the count of
written words stops at 63.

IDs
^^^

Firmware reads ID before it relies on a field whose range depends on the
release.

.. list-table::
   :header-rows: 1

   * - ID
     - Releases
     - Delay D (steps)
     - Walk-off covered (cycles)
     - History depth (words)
   * - 0x504E4301
     - 1.0
     - 16 to 127
     - -8 to +103
     - 256
   * - 0x504E4302
     - 1.1 to 1.4
     - 16 to 127
     - -8 to +103
     - 256
   * - 0x504E4303
     - 1.5
     - 16 to 127
     - -8 to +103
     - 256
   * - 0x504E4304
     - 1.6
     - 16 to 63
     - -8 to +39
     - 128

Fetched words
-------------

A fetch copies one 64-bit word from the core at one ``clk`` edge, so its
fields are consistent with each other.

.. list-table::
   :header-rows: 1

   * - Kind
     - Word
   * - 0
     - history word at the given address, when the recorder is frozen
   * - 1
     - [0] locked; [1] frozen; [2] armed, waiting for a trigger; [3] running,
       the step count has reached L_LF + 1; [4] lost, a loss of lock since
       the previous kind-1 fetch (release 1.5, reads 0 in releases 1.0 to
       1.4); [23:16] hp, the next history address (0 to 127 in release
       1.6); [63:32] rc, records since the last arm
   * - 2
     - [31:0] steps since the core's reset state ended; [63:32] stamp of the
       last apply
   * - 3
     - [31:0] stamp of the last accepted trigger, kept by an arm, 0 after a
       core reset; [63:32] stamp of the last arm
   * - 4
     - [23:0] θ; [55:32] f
   * - 5
     - [15:0] e; [31:16] magnitude; [39:32] lock counter; e and magnitude
       are defined from step L_LF - 1 (design specification, PLL), and read as they stand
       before that
   * - 6, 7
     - 0

A stamp is the step count at the edge where the event landed in the core:
the step with that number is the first to see its effect.

Operations
==========

Apply
-----

A write to APPLY starts a transfer when none is in flight. When the core has
loaded the configuration it acknowledges, the transfer count rises by one and
busy falls. The core loads the configuration at a ``clk`` edge, and does so
with ``adv_en`` low too. To change the configuration at a known step, hold
``adv_en`` low, apply, wait for busy to fall, then resume.

An apply written while one is in flight sets queued. When the acknowledge
arrives the shadows are copied again and one more transfer starts, so applies
merge and the last always takes effect. A shadow written while a transfer is
in flight goes into the next transfer only. A write to APPLY while the core
is in reset is dropped, since the automatic apply that follows the reset
carries the shadows anyway.

Fetch
-----

A write to FETCH when not busy clears ready and the flags, sets busy and
sends the request to the core. When the word arrives, ready rises with the
flags, and FETCH_DATA_LO and FETCH_DATA_HI hold it until the next fetch
starts. They read 0 while a fetch is in flight. A write to FETCH while busy
is rejected: it sets rejected and changes nothing else.

A history read (kind 0) while the recorder is not frozen completes with
not_frozen set and data 0. A fetch started while the core is in reset
completes at once with core_in_reset set and data 0. A core reset that
begins while a fetch is in flight completes it the same way.

History commands
----------------

A write to HISTORY_CMD when not busy sends the command to the core, which
acknowledges it. A write while busy sets rejected and is otherwise dropped.
A trigger while the recorder is frozen, or after the first trigger since the
last arm, is ignored. An arm while recording restarts the recorder at
address 0. A write to HISTORY_CMD while the core is in reset is dropped and
sets rejected. A command in flight when a core reset begins is lost: busy
falls and rejected is left as it was.

A loss of lock and a command with the same stamp are taken in this order:
the loss of lock, the arm, the trigger. A trigger takes HISTORY.post from
the configuration in force when it lands. When an apply and a trigger
command carry the same stamp, either may land first, so the post count may
come from either configuration.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - delay-line write and read in one cycle
     - never on one address, since D >= 16
   * - history write and history read
     - never together: the core serves reads only while frozen, when it
       writes nothing
   * - apply during an apply
     - merged (queued), the last wins
   * - fetch or history command during its own kind
     - rejected, flagged
   * - ring reset during an apply
     - the core either loads the whole transfer or nothing; its running
       configuration is never mixed
   * - core reset during an apply
     - the transfer and a queued apply are dropped; after the reset the
       core asks for configuration, and the ring side applies the shadows
       again
   * - both resets, released in either order
     - the core starts after one automatic apply of the shadows
   * - register write and read in successive slots
     - in ring order
   * - apply or command with ``adv_en`` low
     - completes; the core's crossing logic runs on the ungated clock
   * - apply, history command or fetch written while the core is in reset
     - the apply is dropped and the automatic apply after the reset takes
       its place; the command is dropped with rejected set; the fetch
       completes at once with core_in_reset
   * - loss of lock and history command with one stamp
     - loss of lock first, then arm, then trigger
   * - apply and history trigger with one stamp
     - order free; the trigger's post count comes from either configuration
   * - apply that changes squelch, and a change of lock, in one step
     - each is taken at its own step by the squelch rule (release 1.1);
       neither wins

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - PLL, pointers, counters, history control and the core's configuration
       return to reset values; ``adv_q`` is forced low and ``sym_out`` is
       zero. After release the core asks for configuration and stays in
       its reset state until an apply of the shadows has landed (stamp 0).
       Step counting then starts at 0. The ring side sees the core leave
       reset up to four ``ring_clk`` cycles after ``rst_n`` rises, and until
       then treats writes to APPLY, HISTORY_CMD and FETCH as made while the
       core is in reset. History commands and fetches that reach the core
       after the ring side has seen the release, and before the automatic
       apply has landed, are served under the reset configuration, at
       stamp 0.
       In release 1.1 the core's squelch returns to 0 and the carried
       ``locked`` registers to not locked; the automatic apply then loads
       squelch from the shadow with every other field.
   * - ``ring_rst_n`` alone
     - Ring registers and status return to defaults; the node forwards
       nothing. The core keeps running on its configuration. In release 1.1
       the squelch shadow returns to 0, while the core keeps its squelch
       until the next apply.
   * - both
     - Either may be released first.

A reset pin may fall at any moment of its clock's cycle. Releases 1.5.1
and 1.6.1 take it into every memory enable, and into every select of a
register that the reset does not clear, only through a register, so each
such register takes a reset whole at one edge. What a testbench sees of
that:

- The history memory keeps its contents through a core reset. When the
  core reset's first ``clk`` edge ends a step at which the recorder takes
  a record, that record is written at hp before hp and rc restart, and no
  other word changes, even when the reset reaches the recorder's registers
  at slightly different moments. In release 1.6.1 the record is written
  only when ``rst_n`` fell less than half a ``clk`` period before that
  edge. In release 1.5.1 it is dropped when the reset reaches ``rst_seen``
  in time for the edge before and the recorder only at this one, which
  takes ``rst_n`` falling some tens of picoseconds before the edge before.
  Earlier releases drop the record.
- The core's end of the link closes at once with either reset, however
  short, and opens only after the ring side has cleared its request
  toggles. A short core reset is therefore followed by the automatic apply
  of the shadows, and no command or fetch from before it is served twice.
  A ring reset that begins more than one ``clk`` cycle before a fetch's
  copy edge stops the copy.
- The ring side acts on a core reset from the ``ring_clk`` edge after
  the one at which it registers it. From then on APPLY reads
  core_in_reset 1 with busy and queued 0. A write to APPLY, HISTORY_CMD or
  FETCH at the edge before is taken as in normal operation and then cut by
  the reset: the apply is dropped, the command is lost, and the fetch
  completes with core_in_reset. An apply's acknowledge that arrives at the
  edge from which APPLY reads core_in_reset is not counted. In earlier
  releases one read of APPLY, at the edge at which the reset is first
  seen, can show busy or queued with core_in_reset.
- A history command that the core takes at the ``clk`` edge at which a
  ring reset arrives acts whole or not at all.
