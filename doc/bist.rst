Invalidation agent memory BIST
==============================

The agent tests its 14 SRAM macros with one BIST controller and a collar at
each macro. The controller runs March C- over every word of every macro, one
group of at most four macros at a time, at the core clock of 900 MHz. Each
collar registers the controller's address, data and controls next to its
macro and, while its macro is selected, drives every address, data and enable
pin of the macro from them. It compares each read with the expected word one
cycle later and keeps a sticky fail bit. The die's test controller starts the
BIST and reads the result through the register port, so the block needs no
test pin for it.

Groups
------

The groups run in the order below. Each holds at most four macros, so that no
more than four macros draw current at once (the grid budget of the
specification). The controller's active register also holds every functional
chip enable low while BIST runs, because a collar passes the functional enable
to its macro whenever the macro is not selected. No access of the units (a
DIR_CLEAR's writes, an enable's init) then reaches a macro outside the group
under test, and a DIR_CLEAR written during BIST is dropped. An assertion at the
top counts the chip enables of all 14 macros, and fails in any cycle, from the
decision of a start to the end of BIST, in which more than four are high. The
bench's races run writes DIR_CLEAR through a whole BIST under it.

===== ==================== ====================================== ======= ========== ========
order group                macros                                 words   fail bits  cycles
===== ==================== ====================================== ======= ========== ========
1     directory            ``g_dir_ram[0..3]``, 256x64            256     3:0        2,560
2     ITag table           ``g_itag_ram[0..3]``, 64x256           64      7:4        640
3     range cursors        ``g_cursor_ram[0..3]``, 64x28          64      11:8       640
4     command state and    ``u_state_ram``, 256x32, and           256     12, 13     2,560
      payload              ``u_payload_ram``, 256x128
===== ==================== ====================================== ======= ========== ========

In the netlist a macro's instance is its name in the table with
``.u_ram.u_macro`` appended, or ``.u_macro`` for the two single macros (for
example ``g_itag_ram[2].u_ram.u_macro`` and ``u_state_ram.u_macro``). The macros of a group run in step, so the
group takes ten cycles a word of its deepest macro. The four groups take 6,400
cycles, and the controller adds a few cycles at the start, three to drain the
last compare and four to reinitialize the core. The bench measured 6,411
cycles from the ports closing to the start of the directory sweep that follows
(run bench-2), against the specification's limit of 30,000.

March C-
--------

Each group runs the six elements w0; up r0 w1; up r1 w0; down r0 w1; down
r1 w0; r0, which is ten operations a word. The data is a solid background, so a
write of 0 or 1 writes every bit of the word to that value, and a read expects
the same.

March C- with these backgrounds finds in every bit cell:

- stuck-at and transition faults
- address decoder faults, where an address reaches no word, a wrong word or
  several words
- coupling faults between cells of different words (inversion, idempotent and
  state coupling)

It does not find coupling between bits of one word, because those bits always
hold the same value. It also misses data retention faults (there is no pause),
read faults that only show on a second read in a row, and pattern-sensitive
faults. The BIST runs at 900 MHz, but its paths into the macros are timed
against typical-only views, so its at-speed margin is an estimate. The functional side of each collar's mux and
the wires from a macro's read port to its unit are covered neither by the BIST,
which uses the collar's own side, nor by the scan chains, which do not pass
through the macros.

Starting the BIST and reading the result
----------------------------------------

The die's test controller uses three registers of the register port, which
the Interface specification defines (section Registers).

============== ====== ===== ============================================================
register       addr   type  fields used
============== ====== ===== ============================================================
STATUS         0x001  RO    0 idle, 1 directory sweep running, 2 BIST busy, 3 BIST done,
                            4 BIST start refused
BIST_CONTROL   0x003  WO    0 start (write 1)
BIST_FAIL      0x004  RO    13:0 fail bit per macro, bit numbers as in Groups
============== ====== ===== ============================================================

The block must be in its functional setup, with ``clk`` at 900 MHz, ``cfg_clk``
running, ``test_mode`` and ``scan_en`` at 0 and both resets released. The
IOMMU and the root port must offer nothing, and every command that the IOMMU
sent must have completed. The sequence is then:

1. Read STATUS until bit 0 (idle) is 1.
2. Write 1 to BIST_CONTROL.
3. Read STATUS. If bit 4 is 1, the start was refused and nothing else changed,
   so go back to step 1. Otherwise bit 2 is 1 and the BIST runs.
4. Wait at least 6,411 ``clk`` cycles (7.1 us, or 713 ``cfg_clk`` cycles at
   100 MHz), then read STATUS until bit 3 (done) is 1. If done is not set
   within 30,000 ``clk`` cycles (33.3 us) of the start, the block has failed.
5. Read BIST_FAIL. A 1 in bit k means macro k read a wrong value at least once,
   and 0 means every macro passed.

While the BIST runs the register port keeps working, and every ready and valid
output of the ``clk`` ports stays low. When it ends, the core is reinitialized
as after a core reset. The directory sweep runs for 256 cycles (STATUS bit 1),
every function is disabled and every register keeps its value. Software must
enable the functions again before traffic.

The done and fail bits stay until the next accepted start, which clears them,
or a core reset. A core reset during the BIST stops it and clears both.
A register port reset does not touch it.

Starting while commands are in flight
-------------------------------------

A start is refused while STATUS.idle is 0 or while the BIST runs. STATUS.idle
is 0 while any tag is live, while a command, snoop or completion is inside the
agent or offered at a port, while a function enable or directory clear is in
progress and until the directory sweep has ended. A refused start only sets STATUS bit 4, so traffic
in flight goes on and completes as usual.

A command, snoop or completion offered at a port in the very cycle in which the
start is decided makes STATUS.idle 0 too, so that start is refused and the
offer is taken as usual. After an accepted start the ports close in the next
cycle, one cycle ahead of the controller's active register, and take nothing
until the BIST has ended and the sweep is over. An offer that waits at a port
through the BIST is taken afterwards, when every function is disabled, so a
command then ends with error and a root-port completion is dropped and counted.

Without these two rules a command taken in the cycle of the decision, or the
cycle after, was overwritten in the macros by the BIST and never completed
(Design review, B2). The bench offers commands at each offset around the start
write in ``test=bist`` and in the run with a planted fault, where bit 0 of ITag
macro 2 reads 1 and BIST_FAIL must read exactly bit 6.
