Invalidation agent interface
============================

The agent takes invalidation commands and snoops from the IOMMU, sends PCIe
Invalidate Requests to the root port's TLP arbiter, takes the Invalidation
Completions back and answers each command with one completion to the IOMMU.
Software sets it up through a register port. Releases 1.0 and 1.1 behave the
same at every port and register, except that AGENT_ID tells them apart, and
they differ in one timing arc (section Commands). Releases 1.2, 1.3 and 1.4
run ``clk`` at 1.0 GHz, and 1.3 and 1.4 also reset TIMEOUT to a larger value
(section Registers).

Ports
-----

Every data port is a valid/ready pair. A transfer happens on a rising edge of
``clk`` at which both are high. A sender keeps valid high and data stable until
the transfer. Each port's data is registered inside the agent at once, and every
output comes from registers alone, with no path from an input within the cycle
(in release 1.0, ``iommu_cmd_ready`` aside, see Commands).

============================ ===== ======= ======== =====================================
port                         dir   width   clock    use
============================ ===== ======= ======== =====================================
``clk``                      in    1                core clock, 900 MHz
``rst_n``                    in    1                core reset, active low, asynchronous
``cfg_clk``                  in    1                register port clock, 100 MHz
``cfg_rst_n``                in    1                register port reset, active low
``iommu_cmd_valid``          in    1       clk      command offered
``iommu_cmd_ready``          out   1       clk      command taken
``iommu_cmd_data``           in    128     clk      command word
``iommu_snoop_valid``        in    1       clk      snoop offered
``iommu_snoop_ready``        out   1       clk      snoop taken
``iommu_snoop_data``         in    32      clk      snoop word
``iommu_cpl_valid``          out   1       clk      completion offered
``iommu_cpl_ready``          in    1       clk      completion taken
``iommu_cpl_data``           out   32      clk      completion word
``rp_desc_valid``            out   1       clk      Invalidate Request offered
``rp_desc_ready``            in    1       clk      Invalidate Request taken
``rp_desc_data``             out   128     clk      descriptor word
``rp_cpl_valid``             in    1       clk      Invalidation Completion offered
``rp_cpl_ready``             out   1       clk      Invalidation Completion taken
``rp_cpl_data``              in    64      clk      completion word
``reg_req``                  in    1       cfg_clk  register request
``reg_write``                in    1       cfg_clk  1 for a write
``reg_addr``                 in    10      cfg_clk  word address
``reg_wdata``                in    32      cfg_clk  write data
``reg_ack``                  out   1       cfg_clk  register acknowledge
``reg_rdata``                out   32      cfg_clk  read data, valid while ``reg_ack`` is high
``test_mode``                in    1                1 in scan test, 0 in use
``scan_en``                  in    1                scan shift enable
``scan_in``                  in    16               scan chain inputs
``scan_out``                 out   16               scan chain outputs
============================ ===== ======= ======== =====================================

Command word
~~~~~~~~~~~~

=========== ======= ==================================================================
bits        field   meaning
=========== ======= ==================================================================
7:0         tag     chosen by the IOMMU, returned in the completion
13:8        func    function slot, 0 to 63
33:14       pasid   PASID
34          pv      PASID valid
35          global  invalidate for every PASID of the function
87:36       page    first page, address bits 63:12
119:88      count   number of 4 KiB pages, 1 to 2\ :sup:`32` - 1
127:120             reserved, ignored
=========== ======= ==================================================================

Snoop word
~~~~~~~~~~

=========== ======= ==================================================================
bits        field   meaning
=========== ======= ==================================================================
5:0         func    function slot of the ATS Translation Request
25:6        pasid   its PASID
26          pv      PASID valid
31:27               reserved, ignored
=========== ======= ==================================================================

IOMMU completion word
~~~~~~~~~~~~~~~~~~~~~

=========== ======= ==================================================================
bits        field   meaning
=========== ======= ==================================================================
7:0         tag     the command's tag
9:8         status  0 done, 1 filtered, 2 timed out, 3 error
31:10               zero
=========== ======= ==================================================================

Descriptor word
~~~~~~~~~~~~~~~

One descriptor is one Invalidate Request. The root port builds the TLP from it. The
PASID field is copied from the command also when pv is 0.

=========== ======= ==================================================================
bits        field   meaning
=========== ======= ==================================================================
15:0        rid     requester ID of the function, from its FUNCTION register
21:16       func    function slot
26:22       itag    ITag, 0 to 31
46:27       pasid   PASID
47          pv      PASID valid
48          global  global invalidate bit
49          s       size bit of the Invalidate Request
101:50      addr    untranslated address bits 63:12, with the size encoded
127:102             zero
=========== ======= ==================================================================

A piece of 2\ :sup:`k` pages starting at page P (P a multiple of
2\ :sup:`k`) is sent with s = 0 and addr = P when k = 0. For k of 1 or more, s
is 1 and addr is P with bits k-2 to 0 set, as PCIe encodes the range. For
example, 16 pages at page 0x1230 give s = 1 and addr = 0x1237.

Root-port completion word
~~~~~~~~~~~~~~~~~~~~~~~~~

=========== ======= ==================================================================
bits        field   meaning
=========== ======= ==================================================================
15:0        rid     requester ID of the device that completed
47:16       vector  ITag vector, bit i for ITag i
50:48       cc      completion count, 0 means 8
63:51               reserved, ignored
=========== ======= ==================================================================

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``cfg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` held stable while
``reg_req`` is high, the agent raises ``reg_ack`` once the access is done, the host then drops
``reg_req`` and the agent drops ``reg_ack``. The host raises ``reg_req`` again
only after it has seen ``reg_ack`` low. For a read, ``reg_rdata`` is valid while
``reg_ack`` is high. An access takes a few ``cfg_clk`` cycles, because the
request and the acknowledge each pass a two-flop synchronizer. ``cfg_clk`` may
stop while no access is pending.

Normal operation
----------------

Commands
~~~~~~~~

``iommu_cmd_ready`` is low in one cycle of every four, so at most three
commands are taken in any four cycles. The command port is ready only while the
snoop port is ready, so no command is taken in a cycle in which
``iommu_snoop_ready`` is low.

In release 1.1, ``iommu_cmd_ready`` comes from registers alone and no input
reaches it within the cycle. In release 1.0 the same output also has a gate
term on ``iommu_snoop_valid`` that pulls it low while a snoop is offered and
not taken. That term never decides the value, because the command port is
never ready while the snoop port is not, so the two releases behave the same
and differ only in the timing arc from ``iommu_snoop_valid`` to
``iommu_cmd_ready``.

Each command ends with exactly one completion to the IOMMU, carrying its tag:

=========== =================================================================================
status      when
=========== =================================================================================
error       the function is not enabled, the tag is still live, count is 0, or the range
            runs past page 2\ :sup:`52` - 1. The completion is sent without any request.
filtered    the command is not global and its bucket's presence bit is clear (below).
            No request is sent.
done        every Invalidate Request of the command has been sent and each of their
            ITags has received its completions.
timed out   the timeout scan marked the command before it was done (see Timeouts).
=========== =================================================================================

A tag is live from the cycle its command is taken until its completion is
taken by the IOMMU. A command that ends with error was not taken and makes no
tag live. A command with a live tag is rejected with an error completion
carrying that tag, and the live command goes on unchanged. Filtered
and error completions of rejected commands can overtake done completions of
earlier commands, so the IOMMU matches completions by tag only.

Presence directory and filtering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bucket of a PASID is PASID[9:0] XOR PASID[19:10], and a request without a
PASID (pv = 0) uses bucket 0. The directory holds one presence bit for each
function and bucket. A snoop sets its bit. A command that is not global is
filtered when its bit is clear. A global command is never filtered. After a
core reset every bit is set, so no command is filtered until software clears a
function's bits with DIR_CLEAR.

Splitting
~~~~~~~~~

A command that is not filtered joins its function's queue. The commands of one
function are split one after another in the order they were taken. A command's
range is cut, from its first page upwards, into naturally aligned pieces. Each
piece is the largest 2\ :sup:`k` pages such that its first page is a multiple
of 2\ :sup:`k` and 2\ :sup:`k` is not more than the pages left. For example,
pages 0x3 to 0x12 (count 16) give pieces of 1 page at 0x3, 4 at 0x4, 8 at
0x8, 2 at 0x10 and 1 at 0x12.

Functions that have a queued command and a free ITag take turns in round-robin
order. Each piece gets the lowest free ITag of its function, and one descriptor
is sent for it. The ITag's entry is written before its descriptor is offered,
so a completion taken after the descriptor always finds its ITag.

Completions
~~~~~~~~~~~

The agent looks up ``rid`` among the enabled functions (the lowest slot wins if
two have the same requester ID). A completion whose ``rid`` matches no enabled
function is dropped and counted in DROP_COUNT 15:0 only. For each set bit i of
``vector``, if ITag i of that function is in use, its count of completions is
raised by one, and when that count reaches ``cc`` (0 meaning 8) the ITag is
free and its piece is done. A set bit for an ITag that is not in use is dropped
and counted. An ITag is free for a new piece at most six cycles after the
completion that freed it was taken. A drop is counted in DROP_COUNT within 64
cycles of its completion's transfer.

A command is done when all its pieces have been sent and all their ITags are
free. Its completion is offered within 192 cycles of the completion that freed
its last ITag, when ``iommu_cpl_ready`` has been high from that completion on
and the agent's completion queue was empty at it (Plan, section Retirement and
timeout). An error or filtered completion is offered within 64 cycles of its
command's transfer, not counting cycles in which ``iommu_cpl_ready`` is low or
a completion is taken. A piece is picked at most 16 descriptors ahead of the
one on the port.

Throughput
~~~~~~~~~~

The agent sustains one descriptor every four cycles and one root-port
completion every four cycles, both at once, over any mix of functions, as long
as the ports are ready. One function alone also sustains one descriptor every
four cycles while it has free ITags and its command has several pieces. Each
new command at the head of a function's queue costs one load of its range from
the payload memory, so a stream of one-page commands to a single function gives
one descriptor every eight cycles.

Timeouts
~~~~~~~~

A tick is 1,024 cycles of ``clk``. Every live command is visited once a tick. A
command is marked timed out when it is older than TIMEOUT ticks, or when its
function is disabled. A marked command whose last ITag was freed before the
mark still completes as done. For any other marked command the pieces that
were not yet sent are dropped, and its completion, with status timed out, is
sent once no earlier piece of it can still be counted. ITags that its
requests still hold stay in use until their completions arrive (they are then
freed without effect on any command) or until software disables and enables the
function. A command is marked no earlier than TIMEOUT ticks and no later than
TIMEOUT + 2 ticks after it was taken. A marked command still queued behind
others of its function completes after it reaches the head of the queue. A
marked head is found within 64 cycles after the one before it leaves its
function's queue, and leaves at its turn in the round robin of picks, so the
marked heads of one function leave at least one every 320 cycles, however many
functions are picking. This holds while ``iommu_cpl_ready`` and
``rp_desc_ready`` are high, no command that has left its queue is marked and no
function is enabled (Plan, section Retirement and timeout). Each timed-out
completion follows behind the ITag frees made before it. While a piece of a
command that is not marked waits for room at the descriptor port, marked
commands with a piece picked after it, and marked heads still queued, wait
until that command is marked too. The same holds after a disable. A command
whose status is decided, filtered or done once its last
ITag is freed, keeps it however long its completion waits at the port.

Registers
---------

Addresses are word addresses on ``reg_addr``. Unmapped addresses read 0 and
ignore writes. Write-only registers, and bits that the table does not name,
read 0 and ignore writes. Every register returns to its reset value on a core reset.

====== ============== ===== =========== =====================================================
addr   name           type  reset       bits
====== ============== ===== =========== =====================================================
0x000  AGENT_ID       RO    0x49410101  identification, by release (below)
0x001  STATUS         RO    0           0 idle, 1 directory sweep running, 2 BIST busy,
                                        3 BIST done, 4 BIST start refused
0x002  TIMEOUT        RW    0x004000    23:0 timeout in ticks, 31:24 read 0 (reset 0x00471C in
                                        release 1.3)
0x003  BIST_CONTROL   WO    0           0 start (write 1)
0x004  BIST_FAIL      RO    0           13:0 fail bit per macro, in the order below
0x005  DIR_CLEAR      WO    0           5:0 function whose presence bits are cleared
0x006  DROP_COUNT     RW    0           15:0 completions dropped, 31:16 vector bits dropped;
                                        both saturate, reads leave them, any write clears both
0x040  FUNCTION[f]    RW    0           15:0 requester ID, 16 enabled,
+f                                      17 enable in progress (read only)
====== ============== ===== =========== =====================================================

AGENT_ID reads 0x49410100 in release 1.0, 0x49410101 in 1.1, 0x49410102 in
1.2, 0x49410103 in 1.3 and 0x49410104 in 1.4. TIMEOUT's reset value of 0x4000
ticks is 18.6 ms with ``clk`` at 900 MHz and 16.8 ms at 1.0 GHz, so releases
1.3 and 1.4 reset it to 0x471C, which is 18.6 ms at 1.0 GHz.

STATUS.idle is 1 when no tag is live, no command, snoop or completion is inside
the agent or offered at a port, no function enable or directory clear is in
progress and the directory sweep has ended. ITags still held by devices do not count.

Software enables a function only when none of its commands is live and its
device has answered, or can no longer answer, every Invalidate Request sent for
it. After a disable the agent picks no new piece of the function. After the
write that disables a function, and after a command's timed-out completion, at
most two of their descriptors, those already waiting at the descriptor port,
are still offered, so software waits until the last command of the function
has completed and the device has answered what was
sent up to then (after a device reset, or once the Invalidation Completion
timeout has passed). The enable also waits inside the agent until no piece of
the function is left between its pick and the root port.

Writing FUNCTION[f] with bit 16 set, while the function is disabled, starts its
enable. All 32 ITags of the function are made free and their entries cleared,
and only then does bit 16 read 1. Bit 17 reads 1 in between. Writing bit 16 as
0 disables the function at once. A disable written while bit 17 is 1 cancels
that enable. The requester ID is written in both cases and is used from the
next completion on. A descriptor carries the requester ID that its function
held when the descriptor was built, so at most two descriptors are offered with
the old ID after a change.

The BIST fail bits are, from bit 0: directory banks 0 to 3, ITag table macros 0
to 3, range cursor macros 0 to 3, command state, payload.

Requests that meet
------------------

Snoop and command on one PASID
  A snoop taken in an earlier cycle than a command, or in the same cycle, is
  seen by that command, which is then not filtered. A snoop taken after the
  command is not seen by it. No command is taken while the snoop port is not
  ready, so a snoop offered no later than a command is taken no later than it
  and is always seen.

Directory clear beside a snoop
  DIR_CLEAR takes effect in the directory within 16 cycles after ``reg_ack``
  rises. DIR_CLEAR and snoops reach the directory in one order. A snoop that reaches it
  before the clear is cleared, and one after it sets its bit again. Because the
  register port is asynchronous to ``clk``, which of the two a snoop near the
  write falls on is free. A snoop taken before the write falls on either side
  of the clear, and one taken more than 16 cycles after ``reg_ack`` rises
  falls after it.

Back-to-back completions to one function
  Completions are applied in the order taken. The second sees the counts and
  frees of the first, however close they are.

A completion and an allocation on one row
  Both are applied, in the order in which they reach the row. A bit for an
  ITag whose new entry is written but whose descriptor has not been offered
  yet counts only if the allocation reached the row first. A device never
  sends such a bit, so the order is free.

Timeout beside a late completion
  A command gets exactly one completion. If its last ITag is freed before the
  scan marks it, it is done. Once marked, it is timed out, and a completion that
  arrives later only frees its ITag. Near the mark either outcome is correct.

Function disabled in mid-traffic
  From the write on, the function's completions are dropped and counted, no new
  piece of it is picked, and new commands for it end with error. After the
  write that disables a function, and after a command's timed-out completion,
  at most two of their descriptors, those already waiting at the descriptor
  port, are still offered. Its live commands
  are marked timed out within two ticks and complete as timed out. This
  holds even if the function is enabled again in between, because while any
  tag is live, an enable that follows a disable waits until the timeout scan
  has made a whole pass after the disable (at most two ticks), and bit 17
  reads 1 meanwhile.

BIST start while busy
  A start written while STATUS.idle is 0, or while BIST runs, is refused.
  STATUS bit 4 is set and nothing else happens. The next accepted start clears
  it. A command, snoop or completion offered at a port in the cycle that the
  start is decided makes STATUS.idle 0, so the start is refused and the offer
  is taken as usual. After an accepted start no port takes anything until BIST
  has ended.

Two commands with one tag
  The second is rejected with an error while the first is live. A command with
  that tag is taken again from the cycle after the IOMMU takes the first
  command's completion, and rejected in the cycle of that transfer itself.

Resets
------

Core reset (``rst_n``)
  Assertion reaches the core logic within four ``clk`` edges, through the reset
  synchronizer and two more flops. From then until the directory sweep ends, all
  ready outputs and valid outputs of the ``clk`` ports are low. Commands taken
  before the reset get no completion. Afterwards every register holds its reset
  value, every function is disabled and every presence bit is set. The sweep
  takes 256 cycles, and the ports are ready again from the cycle after it ends.
  A register access waits, without ``reg_ack``, until the core is out of reset.
  The core is out of reset when its sweep starts, so a register access is
  served during the sweep, and a DIR_CLEAR acknowledged then takes effect when
  the sweep ends.

Register port reset (``cfg_rst_n``)
  ``reg_ack`` falls within four ``cfg_clk`` edges and the handshake returns to
  idle. An access that the core had already begun is finished there, and no
  other core state changes. ``reg_req`` high when the reset ends starts a new
  access.

At power-up, ``rst_n`` is released no earlier than four ``cfg_clk`` edges after
``cfg_rst_n`` has gone low. After power-up the two resets can be asserted and
released in any order.

BIST
----

Writing 1 to BIST_CONTROL while the agent is idle starts March C-
(w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) over every word of every
macro, in four groups that each hold at most four macros: the directory, the
ITag table, the range cursors, then command state with payload. While it runs,
STATUS bit 2 is 1, every ready and valid output of the ``clk`` ports is low and
the register port still works. A DIR_CLEAR written while BIST runs has no
effect. It ends in under 30,000 cycles with STATUS bit 3
set and BIST_FAIL showing each macro that read a wrong value. The core is then
reinitialized as after a core reset, except that the registers keep their
values and every function is disabled.
