Pediment-LIU specification
==========================

Pediment-LIU is a 12-lane Interlaken lane impairment unit for an interface tester. It sits in
one direction of a network processor's Interlaken link, between the receive PHY on its south
side and the transmit PHY on its north side, and the chip carries two of them, one per
direction. Every lane word that enters leaves again, deskewed against the other lanes and
delayed by a programmed number of words per lane. On the way, the control words and framing
words that the control processor has chosen are corrupted, and the CRC24 of every burst and
the CRC32 of every metaframe are rebuilt so that only the programmed errors reach the far
end. The control processor programs the unit and reads its counters over a 64-bit
AXI4-Stream.

The unit is implemented in the ASAP7 kit at a core clock of 1.0625 GHz. It consists of six
identical lane-pair partitions (``liu_lane_pair``), each serving two lanes, and the top
(``liu_top``), which holds the row engine, the alignment controller and the configuration
path. The ports, packets and registers are specified in :doc:`interface`, and the timing
budgets of every port in :doc:`budgets`.

Rates
-----

A lane carries 53.125 Gb/s of 64b/67b words, which is 792.9 million words per second. At
1.0625 GHz this is one word on 50 of every 67 cycles, and this ratio sets the core clock.
A row is one word from each of the 12 lanes, so the unit carries
12 x 64 x 792.9 M = 608.96 Gb/s of stream, about 609 Gb/s. The unit processes one row in
every cycle in which a row is available. Nothing in the data path applies backpressure, and
each transmit lane sends one word for every row read from the alignment FIFOs.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Placement
   * - partition
     - ``liu_lane_pair``
     - ``u_pair0`` to ``u_pair5``
     - pairs 0 to 2 R0, pairs 3 to 5 mirrored (MY)
   * - top
     - ``liu_top``
     - one
     - strip

The partition is one hardened block placed six times with no parameter override. Each
partition has two lane slots, A (the west half in R0) and B (the east half in R0). Because
pairs 3 to 5 are mirrored, every partition's row-bus edge faces the centre of the strip, and
the top maps lane numbers to slots so that the pins follow the PHYs' lane order. The mapping
is listed in :doc:`interface`.

``CLOSERS_PER_ROW`` of ``liu_top`` (default 3, range 2 to 4) is the number of burst-ending
control words that the row engine rebuilds in one row. It was planned as the sizing
parameter, but the row engine gives every lane its own fixed matrix back to its position,
so it can rebuild any control word, and the parameter only decides which burst-ending
words are rebuilt and which are kept and counted. A synthesis of the row engine alone with
the flow's settings gave 31,450, 31,503 and 31,460 logic cells for 2, 3 and 4. The planned sizes are therefore corrected
from the measured counts of the first synthesis, and nothing is padded or cut.

Word formats
------------

Lane word
~~~~~~~~~

A lane word at the PHY ports has 67 bits, and bit 66 is sent first on the serial line.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 66
     - inversion
     - 1 when bits 63:0 are sent inverted
   * - 65:64
     - header
     - ``01`` data word, ``10`` control word, ``00`` and ``11`` invalid
   * - 63:0
     - payload
     - scrambled, except in Sync and Scrambler State words

Row word
~~~~~~~~

Between the receive lane and the transmit lane a word travels in the row format. The
inversion is undone and the payload is descrambled, and bit 66 carries a framing flag in
place of the inversion bit.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 66
     - framing flag
     - set on a Sync or Scrambler State word that the receive lane passed plain (see
       `Scrambler`_), and when the header is ``10`` and payload bits 63:58 hold the block
       type of a Skip or Diagnostic word
   * - 65:64
     - header
     - as received, even when invalid
   * - 63:0
     - payload
     - plain payload

Word classes
~~~~~~~~~~~~

The row engine sorts every row word into one of three classes.

.. list-table::
   :header-rows: 1

   * - Class
     - Condition
   * - framing
     - header ``10`` and payload bits 63:58 hold the block type of a Sync, Scrambler State,
       Skip or Diagnostic word, whatever the framing flag
   * - control
     - header ``10`` and payload bit 63 set (Burst and Idle control words)
   * - data
     - every other word, including invalid headers and control words of a reserved block type

A rule never changes a word's class. The CRC24 fields follow the classes found at T1, also
when the XOR mask changes bit 63.

Interlaken rules
----------------

The unit relies on the rules below from the Interlaken Protocol Definition, Revision 1.2.
Where the document leaves a choice, the choice made here is stated with the rule.

Word framing and headers
~~~~~~~~~~~~~~~~~~~~~~~~

The 64B/67B framing (Interlaken Protocol Definition, Revision 1.2, section *64B/67B
Encoding*) puts the inversion bit and a two-bit header in front of each 64-bit payload, as in
the lane word table above. Headers ``00`` and ``11`` are invalid. They are counted and the
word is passed on unchanged.

Control words
~~~~~~~~~~~~~

A control word (header ``10``) with payload bit 63 set is a Burst or Idle control word
(section *Control Word Format*). The unit uses these fields of it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1 for Burst and Idle control words
   * - 62
     - type, 1 Burst, 0 Idle
   * - 61
     - SOP
   * - 60:57
     - EOP format
   * - 23:0
     - CRC24

Framing-layer words
~~~~~~~~~~~~~~~~~~~

A control word with payload bit 63 clear is a framing-layer word, and its block type is in
payload bits 63:58 (sections *Framing Layer* and *Meta Frame*). Other block types with
bit 63 clear are reserved, are not framing words and fall in the data class.

.. list-table::
   :header-rows: 1

   * - Word
     - Block type
     - Payload
     - Scrambled
   * - Sync
     - ``011110``
     - ``64'h78F6_78F6_78F6_78F6``
     - no
   * - Scrambler State
     - ``001010``
     - bits 57:0 hold the scrambler state
     - no
   * - Skip
     - ``000111``
     - ``64'h1E1E_1E1E_1E1E_1E1E``
     - yes
   * - Diagnostic
     - ``011001``
     - bit 33 lane status, bit 32 link status, bits 31:0 CRC32
     - yes

A metaframe is ``MetaFrameLength`` words long, counting its Sync, Scrambler State, Skip and
Diagnostic words. It starts with a Sync word followed by a Scrambler State word and ends
with a Diagnostic word. The length is a lane register (``MF_LEN``).

Scrambler
~~~~~~~~~

The scrambler is the synchronous (additive) scrambler of section *Scrambler*, with the
polynomial x^58 + x^39 + 1 and a 58-bit state s[57:0].

* One step computes k = s[57] XOR s[38], shifts s left by one with k entering at s[0], and
  outputs k.
* A word takes 64 steps. The first output is XORed onto payload bit 63 and the last onto
  bit 0.
* The state advances 64 steps on every word, Sync and Scrambler State words included,
  although their payloads are sent plain. Skip and Diagnostic words are scrambled.
* The Scrambler State word carries in payload bits 57:0 the state at the start of that word,
  before its own 64 steps.
* After 64 steps the state equals the last 58 outputs, so the key of one word also gives the
  next state.

The receiver treats a word as plain when its header is ``10`` and its payload, with the
inversion undone, equals the Sync pattern, and also when it directly follows such a word,
has header ``10`` and block type ``001010``. Every other word is descrambled. Out of
metaframe lock, the receiver loads s from payload bits 57:0 of that second word and then
advances 64 steps for the word. In lock it never loads, and s runs on. The reset state of
both the receiver and the transmitter is all ones.

CRC24
~~~~~

The burst CRC (section *CRC24 Protection*) uses the polynomial
x^24 + x^21 + x^20 + x^17 + x^15 + x^11 + x^9 + x^8 + x^6 + x^5 + x + 1
(``24'h328B63``), non-reflected and most significant bit first.

* A bit step computes fb = c[23] XOR d and c = {c[22:0], 0} XOR (fb ? ``24'h328B63`` : 0).
  A word is folded from payload bit 63 down to bit 0.
* The register starts at ``24'hFFFFFF`` after each control word and at the start of a
  segment.
* A control word's CRC24 field covers every data-class word since the previous control word
  and the control word itself with bits 23:0 read as zero. The field is the inverse of the
  register after the control word is folded.
* Framing words are skipped. They are not folded and do not restart the register.
* Only payload bits 63:0 are folded. Headers are not covered.

CRC32
~~~~~

The metaframe CRC (section *Diagnostic Word*) is CRC32 Castagnoli with the polynomial
``32'h1EDC6F41``, with the same bit step as CRC24 on 32 bits, initial value
``32'hFFFFFFFF`` and the inverse of the register as the field.

* It covers the plain payload of every word of a metaframe from its Sync word to its
  Diagnostic word inclusive, Skip words included.
* Payload bits 57:0 of the Scrambler State word and bits 31:0 of the Diagnostic word are
  read as zero.
* Headers and the inversion bit are not covered.

Disparity
~~~~~~~~~

The inversion bit bounds the running disparity of each lane (section *Disparity*). The
running disparity RD is a signed count, 0 after reset. For each word, D is the number of
ones less the number of zeros over the 67 bits of the scrambled word with bit 66 taken as
0. D is odd and never 0. The word is inverted (bit 66 set, bits 63:0 inverted) when RD is
not 0 and D has the sign of RD. RD then adds the disparity of all 67 bits as sent,
inversion bit included.

Lock rules
~~~~~~~~~~

Block lock (section *Block Synchronization*) is reached after 64 consecutive valid headers
and lost when 16 invalid headers fall within one window of 64 words. Metaframe lock
(section *Meta Frame*) is reached after 4 consecutive good Sync words at the metaframe
length and lost after 4 consecutive bad Sync words or 3 consecutive bad Scrambler State
words.

BurstShort at full rate
~~~~~~~~~~~~~~~~~~~~~~~

The row engine carries, at full rate, the reading of BurstShort (section *Burst Control*)
as 32 bytes of data between control words, that is at least four data-class words before
every burst-ending control word. Under this reading at most three burst-ending control
words fall in one row of 12 words, which the default of three closers covers. Under the
other reading, BurstShort counted from one Burst control word to the next, four can fall in
one row. A burst-ending control word beyond the closers of its row is handled exactly as
described under `Closers and kept words`_ and counted.

Receive lane
------------

Each partition holds two receive lanes (``liu_rx_lane``). A lane finds the word boundary,
undoes inversion and scrambling, locks to the metaframe, checks the CRC32 and writes its
words into the alignment FIFO.

Block lock
~~~~~~~~~~

The PHY delivers 67 raw bits on each valid cycle with no word alignment. ``liu_rx_block_lock``
keeps the previous valid raw word and forms the 134-bit pair {previous, current}, previous
in bits 133:67. The candidate word at offset k (0 to 66) is bits 133-k down to 67-k, so
offset 0 gives the previous word. A header is valid when candidate bits 65:64 are ``01`` or
``10``.

* While hunting, every valid cycle with an invalid header advances k by one (modulo 67) and
  clears the count of good headers. Lock is reached after 64 consecutive valid headers.
* In lock, the words are counted in windows of 64. The 16th invalid header in a window ends
  lock, counts a block lock loss and returns to hunting with k kept. Both counts restart at
  the end of every window.
* The state before a word decides what happens to it. The 64th good header that reaches
  lock is not passed on. The 16th invalid header in lock is passed on and counted.
* Only words in lock are passed on. An invalid header in lock is counted (lane counter
  ``0x80``) and the word passes unchanged.
* After reset the previous word is 0 and k is 0, so the first valid word always slips.

Descrambling and metaframe lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``liu_rx_descrambler`` undoes the inversion (payload XOR bit 66 in all 64 positions) and
then the scrambling, as described under `Scrambler`_. ``liu_rx_metaframe`` locks to the
metaframe.

* While hunting, the first Sync word found counts as the first of the 4 good Sync words.
  Sync is then expected every ``MF_LEN`` words, and a miss restarts the search.
* In lock, a bad Sync is a word at the Sync position that is not a Sync word. A bad
  Scrambler State is a word at the position after Sync whose header and block type as
  received, with the inversion undone and before descrambling, are not those of a
  Scrambler State word, or whose payload bits 57:0 differ from the running
  state before that word.
* The descrambler loads its state from a Scrambler State word only when lock was not held
  before that word. In lock it runs on and only compares, so one bit error in the field is
  counted as a bad Scrambler State and leaves the state intact.
* Every Scrambler State word that directly follows a Sync word leaves the lane with payload
  bits 57:0 set to the descrambler's state at the start of that word, before its 64 steps.
  Out of lock this is the field as received. In lock it is the running state, which
  repairs a damaged field. The header and bits 63:58 pass as received.
* A block lock loss also ends metaframe lock, and counts as a metaframe lock loss when lock
  was held.
* A word is seen in lock when lock was already held before it. The Sync word that reaches
  lock therefore neither starts the FIFO nor starts a CRC32 check. The next Sync does both.
  The Scrambler State word that follows it is in lock and is not loaded, and neither is the
  third bad Scrambler State, which ends lock.
* A write of ``MF_LEN`` takes effect at the next Sync position.

The metaframe lock state leaves the partition as ``aln_lock``.

CRC32 check
~~~~~~~~~~~

``liu_rx_crc32`` restarts and arms at a good Sync word at the Sync position while the lane
is in lock. It checks the field of the next word with the Diagnostic block type while still
in lock, and disarms at that word or at any word out of lock. A mismatch counts one CRC32
error (lane counter ``0x83``). The Scrambler State and Diagnostic fields are zeroed by block
type after descrambling.

Alignment FIFO
~~~~~~~~~~~~~~

``liu_rx_align_fifo`` holds 64 entries. Payload bits 63:0 are stored in a
``fakeregfile_64x64`` through ``liu_sram_64x64`` and bits 66:64 in flops beside it.

* After reset and after every ``aln_restart``, the FIFO is empty and waits for the next Sync
  word at the Sync position seen in metaframe lock. It writes that word and every later valid word, in lock or
  not.
* Every write sends a one-cycle pulse on ``aln_push`` for the lane, with the partition's
  epoch at the time of the write on ``aln_epoch`` in the same cycle.
* A write that finds 64 unread entries is an overflow, even when a read happens in the same
  cycle. The word is dropped, ``aln_overflow`` pulses for the lane, the overflow is counted
  (lane counter ``0x84``) and the lane writes nothing more until the next restart.
* ``aln_read`` reads both FIFOs of the partition in the same cycle. The SRAM read enable is
  ``aln_read`` and not empty. The row word leaves on ``row_out_a`` and ``row_out_b`` with
  ``row_out_valid``.

Alignment
---------

The alignment protocol joins the 12 lane FIFOs in the partitions to the alignment
controller in the top. Its messages are pulses and levels carried by register stages in
both directions, so every message arrives some cycles after it was sent.

.. list-table:: Alignment signals
   :header-rows: 1

   * - Signal
     - Direction
     - Message
   * - ``aln_push[1:0]``
     - partition to top
     - one FIFO write for slot A or B
   * - ``aln_epoch``
     - partition to top
     - the partition's epoch at the time of the pushes beside it
   * - ``aln_lock[1:0]``
     - partition to top
     - metaframe lock of each slot
   * - ``aln_overflow[1:0]``
     - partition to top
     - a FIFO overflow
   * - ``aln_restart``
     - top to partition
     - flush both FIFOs, toggle the epoch, wait for Sync
   * - ``aln_read``
     - top to partition
     - read one word from both FIFOs

Counts and epochs
~~~~~~~~~~~~~~~~~

The controller keeps an occupancy count (0 to 64) and a started flag per lane. Every
restart toggles an epoch bit in the top and, when it arrives, in each partition. The
controller counts only pushes whose ``aln_epoch`` equals its current epoch, so pushes still
in flight from before a restart are never counted. The first counted push of a lane after a
restart is its Sync word, and it sets the lane's started flag.

Reads
~~~~~

The controller is aligned once all 12 lanes have started. From then on it broadcasts
``aln_read`` in every cycle in which all 12 counts are non-zero, and each read decrements
all 12 counts. ``aln_restart`` and ``aln_read`` pass through the same number of register
stages to every partition, so all 12 FIFOs see a read in the same cycle and a restart
always arrives after every read sent before it. The counts lag the FIFOs only by the push
pipeline, so the controller never reads an empty FIFO. Reads follow the arrivals of the
latest lane, so the row rate never exceeds the input rate. With ``ALIGN_CTRL`` enable
clear, the controller is idle, issues no reads and ignores pushes and overflows. Setting
enable again starts a restart.

The controller marks the first read after each restart. The mark is delayed in the top by
4 cycles (``ROUND_TRIP`` of ``liu_align_ctrl``), the time from ``aln_read`` leaving the
controller to the row at the row engine's input, so it enters T1 with the row of Sync words
that it belongs to. A restart never clears the mark, because its row has been read and
still arrives.

Loss and restart
~~~~~~~~~~~~~~~~

While the controller is active (enabled and past its first restart), any of these events
leads to a restart:

* an ``aln_overflow`` of the current epoch,
* an ``aln_lock`` low on a lane that has started,
* the third consecutive Sync row without a lane's Sync word, while aligned and armed,
* a restart written to ``ALIGN_CTRL``.

A row at T1 is a Sync row when at least 7 of its 12 words are Sync words (framing class
and block type ``011110``). For every lane the controller counts the consecutive Sync rows
in which the lane's word is not a Sync word, in a two-bit count. A Sync row in which the
lane's word is a Sync word clears the lane's count, and other rows leave it unchanged. The
Sync row that brings a count to ``SYNC_MISS_LIMIT`` of ``liu_align_ctrl`` (3) is a cause.
The row engine's flags (``sync_row`` and ``sync_lanes``) leave the T2 register 2 cycles
after the row is at the row engine's input. The counts run only while aligned and armed.
The check is armed 4 + 2 cycles after the first read of the alignment, when that row can
have returned its own flags, and every restart disarms it and clears every count.

The limit lies one below the 4 bad Sync words that end a lane's metaframe lock. A lane that
slips by one word also gives one bad Scrambler State in every metaframe, and its own lock
can end at the third of them before the third Sync row reaches the controller, so either
cause may restart first. A row with some framing words and some other words is no cause by
itself. A single damaged Sync, Skip or Diagnostic word, and two consecutive damaged Sync
words on one lane, therefore pass without a restart.

Every restart of an active controller counts one alignment loss (top counter ``0x80``),
however many causes it had. The first restart after a core reset or after enable is set
is not counted.

After a restart the controller issues no other restart for 16 cycles. This holdoff covers
the flush of every partition and the pushes still in flight, so an old-epoch push can never
match the epoch again after two toggles. It must be at least the broadcast stages and the
status stages from the FIFO write to the controller together, 2 + 4 = 6 cycles in this
design, because the last push written before a partition's flush reaches the controller 5
cycles after ``aln_restart`` has left it. Causes that come close together therefore never
bring two restarts closer than 16 cycles. An overflow of a second lane that arrives just
after a restart carries the old epoch and is ignored, and a cause of the new epoch waits
for the end of the holdoff. The holdoff also runs after a core reset, and the
controller then restarts, as it does when enable is set. The partitions must leave reset
no later than the holdoff plus the broadcast stages, less one cycle, after the controller,
and in this design they leave it in the same cycle. A cause that arrives during the
holdoff is kept and acts when the holdoff ends. From the cycle in which a cause is taken,
no read is issued until the restart, and a restart and a read are never issued in the same
cycle. Rows already read finish their way through the unit and leave on the transmit
lanes.

The largest skew between lanes that aligns is 64 words less the words that arrive between
the last lane's Sync write and the first read reaching the FIFOs, about 8 cycles or 6
words. The estimate from the RTL timing is about 56 words, and the measured figure is set
from the maximum-skew bench run once it passes.

Sync words repeat every metaframe, so a lane's skew counts only modulo the metaframe
length, and each lane starts at the next Sync word that it sees in lock. Alignment is
therefore unambiguous only while the metaframe length is at least the largest skew plus
about 70 words (the FIFO depth and the count loop). With shorter metaframes, lanes can pair
Sync words of different metaframes, which no receiver can tell apart because every lane
carries its own scrambler state, and an overflow restart can fall at the same point of the
metaframe every time, so that alignment is never reached. Such settings are outside the
specified use. While one lane is out of lock, the other lanes'
FIFOs overflow once per metaframe, 64 words after their Sync word, and each overflow
restarts the alignment and counts a loss.

Model checking
~~~~~~~~~~~~~~

The alignment protocol was model-checked in Murphi before its RTL was written. ``make model``
runs both models outside CI, and ``make counterexamples`` in ``model/murphi`` switches each
fix off in a copy of its model, which must then fail. Two of these runs also change a
setting of the model, as the findings below say.

.. list-table::
   :header-rows: 1

   * - Model
     - Scope
   * - ``model/murphi/liu_align_messages.m``
     - Lane FIFOs, the controller and the row engine's Sync row flags as messages, two
       lanes in two partitions, each with its own epoch. Every channel is an ordered queue
       with any delay (status 2 slots, broadcast 2, row 1, Sync row flags 1). The holdoff
       and the arming of the Sync row check are guards that wait for what the hardware
       timers guarantee.
   * - ``model/murphi/liu_align_pipeline.m``
     - One rule per clock cycle, two lanes. One broadcast pipeline (controller register,
       channel, partition input) stands for every partition. The status path has the
       lane's push register and the partition output, channel and controller input
       registers, as in the RTL, the row path 1 stage and the Sync row path 1 stage, with
       FIFO pointers, counts and epochs. The holdoff is 6 cycles, and partitions may leave
       reset up to 2 cycles after the controller.

Both models use FIFOs of depth 2, metaframes of 2 words and one disturbance per run: a bit
slip in lock, a loss of lock, a restart written by software or a clear of the enable.
Words, overflows and the return of lock are free inputs, not disturbances, so loss causes
can overlap in any number. A lane can overflow while the other lane is out of lock or late,
and in the message model it can overflow again in the next alignment before the other
lane's last push from before the restart has arrived, which toggles the epoch twice in
quick succession. Lane 0
stands for the lanes that make a row a Sync row, so a row is a Sync row when lane 0's word
is a Sync word, and the miss limit is 3 as in the RTL. Both models also pass with a limit
of 1, at which every Sync row without a lane's Sync word is a cause. They check these
invariants:

* a read never takes an empty FIFO, and a count never exceeds the FIFO depth,
* the n-th read after a restart takes word n after the Sync word in every lane,
* the first row of an alignment is the Sync row in every lane, and the start mark arrives
  with exactly that row,
* a push from an earlier alignment is never counted,
* every restart cause belongs to the current alignment,
* a restart and a read never reach a partition in the same cycle,
* in the pipeline model, reads never run ahead of the latest lane's pushes by more than one
  cycle, which keeps the output at 50 words or fewer in any 67 cycles.

Freedom from deadlock is checked by two witness rules instead of the checker's liveness
check, which did not finish within five minutes. Each runs a fixed schedule of the model's
own transitions as a single step, so every state that it ends in is reachable. From every
reachable state, with no words, every lane in lock and enable set, the first schedule must
deliver every message, empty the pipelines and end the holdoff within 40 steps or cycles.
From every state so reached, the second schedule gives every lane its words and must reach
alignment with two rows read, within 60 steps in the message model and within 240 cycles in
the pipeline model. There the lanes get one word every 12 cycles, which stands for the FIFO
depth of the hardware.

Each state is kept relative to the controller's epoch and generation, and the pipeline
model keeps every FIFO rotated to read pointer 0. The checks compare epochs and generations
only for equality and FIFO entries only by their order, so this merges copies of one state
and leaves every check as it was. The table gives the runs of ``make model THREADS=2``
(rumur 2025.02.02, unpacked states).

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``liu_align_messages``
     - 2,454,705
     - 15,947,169
     - 52 s
   * - ``liu_align_pipeline``
     - 2,223,387
     - 15,299,595
     - 217 s

The models leave out the following:

* 12 lanes, the valid pattern of 50 in 67 and counts up to 64,
* the Sync row threshold of 7 words in 12, for which lane 0 stands,
* unequal broadcast depth to the partitions, which the pipeline model assumes away,
* the timers, in the message model, which the pipeline model checks,
* word indices and restart generations beyond modulo 3,
* more than one disturbance per run, because two disturbances in the message model alone
  give 20.6 million states and take 8.4 minutes at 2 threads,
* the hardware holdoff of 16 cycles, which the pipeline model replaces with 6, the least
  that its stages allow, as in the RTL.

Model findings
~~~~~~~~~~~~~~

Each counterexample below was found with its fix absent, and each fix is a constant of its
model, so ``make counterexamples`` finds C1 to C6, C8 and C9 again in about three and a half
minutes at 2 threads. C7 came from the progress check while the pipeline model was set up.

.. list-table::
   :header-rows: 1
   :widths: 6 40 27 27

   * - Case
     - Counterexample
     - Decision
     - Bench case
   * - C1
     - Without epochs, a lane's Sync push in flight when the restart is issued is counted
       afterwards as the start of a lane that has been flushed.
     - Epoch bit with every push.
     - Overflow at maximum skew under full traffic, then the first row after realignment
       is the Sync row in all 12 lanes.
   * - C2
     - Restart, restart by software, restart: the epoch returns to its old value and a
       push from before the first flush counts. The pipeline model fails with a holdoff
       of 5 and passes with 6.
     - Holdoff of at least the broadcast and status stages, 6 cycles in the model as in
       the RTL, which holds off for 16 cycles.
     - Two restarts written 3 cycles apart under traffic: two losses, realigned in
       lockstep.
   * - C3
     - An overflow from before the flush arrives after the restart and starts a second
       one.
     - An overflow acts only when its epoch matches.
     - Two lanes overflow a few cycles apart: one loss per restart.
   * - C4
     - After a slip in lock and a restart, the Sync row flags of a row read before the
       restart arrive after the new alignment and restart it again. Found with a miss
       limit of 1, because at 3 the few stale rows in the model never reach the limit.
     - The Sync row check is armed only once the first row of the current alignment can
       have returned its flags, and every restart disarms it and clears the counts.
     - A one-word slip on one lane while aligned, then realigned.
   * - C5
     - A cause that arrives during the holdoff is dropped, the overflowed lane stays
       stopped and reads stop for good.
     - Causes during the holdoff are kept and act when it ends.
     - A restart written about 5 cycles after another: a second restart follows.
   * - C6
     - Partitions that leave reset later than the holdoff lose the first restart, and
       the epochs never agree again.
     - The holdoff also runs after reset, and the partitions leave reset with the
       controller.
     - Core reset in mid-traffic, then alignment is reached.
   * - C7
     - At full rate a FIFO too shallow for the count loop overflows on every attempt.
     - The FIFO must hold the skew plus the words of the count loop.
     - Skew of about 50 words aligns, about 70 words keeps restarting.
   * - C9
     - Without the holdoff, two restarts come close together with no software restart.
       A lane's Sync push from before a restart is still on its way while the other lane
       starts in the new alignment and overflows, and the second restart returns the
       epoch to the value of the old push, which is then counted. Found with no
       disturbance at all.
     - The holdoff of C2 also covers restarts caused by the lanes. An overflow of a
       second lane just after a restart carries the old epoch and is ignored (C3).
     - Lane 9 out of lock while lanes 0 and 2 overflow two cycles apart, then lane 9
       locks: rows as the model's, no FIFO read while empty, no two restarts less than
       16 cycles apart.

One more row came from the bench before the model had the check:

.. list-table::
   :header-rows: 1
   :widths: 6 40 27 27

   * - Case
     - Counterexample
     - Decision
     - Bench case
   * - C8
     - With aligned set from the registered started flags, the first read lags its push by
       one cycle more than every later read, and with a gap in the valid pattern just after
       the Sync word the unit sends 51 words in 67 cycles.
     - Aligned is set from the pushes counted in the same cycle.
     - The workload's check of at most 50 output words in any 67 cycles on every lane.

No counterexample was found for reads in flight across a restart: with equal depths and
the restart's priority, such a read is done before the flush.

Row engine
----------

The row engine (``liu_row_engine``) sits in the centre of the strip. It takes one row per
valid cycle from the row bus, applies the corruption rules to control words and rebuilds
the CRC24 of every control word it can, and returns the row to the partitions. Lane i is
the i-th word of the row in stream order. Data-class and framing words leave unchanged.

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Register holds
     - Work that follows the register
   * - T1
     - the 12 words, row valid, start mark
     - word class, Sync row flags, h of each word, rule match on the received word and the
       winning rule
   * - T2
     - classes, Sync row flags, h, winners, the rule fields in force
     - segment sums, burst-ending flags and the closers left before each word, rank of each
       winner, Nth periods
   * - T3
     - segment sums, flags, ranks
     - running-state loop, choice of the closers, applied words decided by the rule modes,
       sums brought back to each word's position, CRC24 insertion, comparison with the
       received field
   * - T4
     - words with the CRC24 inserted, decisions, applied words
     - rule XOR on bits 63:24, rule term and CRC flips on bits 23:0, event counts of the row
   * - T5
     - changed words, event counts
     - none
   * - T6
     - the output row and valid
     - drives ``row_in`` of every partition

The row events are registered one cycle after T6 and reach the counters one cycle later.

CRC24 decomposition
~~~~~~~~~~~~~~~~~~~

The CRC24 register is linear. Folding word w into register c gives F.c XOR G.w, where F
advances the register by one word of zeros and G.w is the CRC24 register of w alone from a
zero state. F is invertible because the polynomial has a constant term.

* At T1, each word gets h = F^(11-i).G.w, with bits 23:0 of a control word read as zero.
  The weight to the end of the row is part of each lane's own matrix.
* A segmented prefix XOR over the lanes gives, for each lane, the register after its word
  weighted to the end of the row. It restarts at every control word i with F^(11-i) of all
  ones, which is the register after a control word.
* The segment sum of a control word is the prefix before it XOR its own h. For the first
  control word of the row, the carried state adds F^12.S. Multiplied by F^(i-11), the sum
  gives the register after that control word.
* The field is the inverse of the register.

Framing words take no part in the sums. A row of framing words only changes nothing, and in
a row with no framing word every word has its own lane's weight. A row with some framing
words is handled as described under `Closers and kept words`_.

Running state
~~~~~~~~~~~~~

The running state S carried from row to row is the only loop in the row engine, and it
advances one row per cycle. It is held advanced over a whole row, as F^12.S, because that is
the term that the first control word of the next row needs. For a row with no control word,
S' = F^12.S XOR P, where P is the prefix over the whole row. For a row with a control word,
S' = P, because the prefix restarted at its last control word. A row of framing words only,
and a cycle without a row, leave S unchanged. S resets to all ones. A data-pending bit, set
by a data-class word and cleared by a control word with no data-class word after it, is
carried beside S and also survives framing rows.

Closers and kept words
~~~~~~~~~~~~~~~~~~~~~~

A control word is burst-ending when at least one data-class word came since the previous
control word, in its row or in earlier rows. The table gives the CRC24 field that each
control word leaves with.

.. list-table::
   :header-rows: 1

   * - Control word
     - Field sent
     - Closer used
   * - first control word after an alignment start (the start-marked row or a later row,
       before any control word)
     - kept
     - no
   * - first control word of any other row
     - rebuilt
     - yes, when burst-ending
   * - later control word of the row that is not burst-ending
     - rebuilt (it covers only itself)
     - no
   * - later burst-ending control word, within the first ``CLOSERS_PER_ROW`` closers of the
       row
     - rebuilt
     - yes
   * - later burst-ending control word beyond the closers
     - kept, and counted (top counter ``0x83``)
     - no
   * - every control word of a row in which some but not all words are framing words
     - kept
     - no
   * - first control word after such a row (a later row, before any control word)
     - kept
     - no

A kept field is the received CRC24 XOR, when a rule was applied to the word, the rule's
CRC24 term and its CRC flips. A rule changes only that word, so this is exact for an
error-free input. At an alignment start the running state is unknown, because the burst in
progress began before the Sync row, which is why the first control word is kept. Its
register value from the row alone becomes the new running state.

A row in which some but not all words are framing words holds a damaged framing word or a
lane out of step, which the Sync rows find (see `Loss and restart`_). The row itself causes
no restart. Its framing and data-class words leave unchanged and every control word in it
is kept, so the running state after the row is unknown. The first control word after the
row is kept too, and its register value from the row alone becomes the new running state,
as after an alignment start.

A rebuilt field is the correct CRC24 of the stream as sent, rule changes included, XOR the
rule's CRC flips when a rule was applied.

Counting
~~~~~~~~

On every rebuilt control word to which no rule was applied, the received field is compared
with the rebuilt value, and a mismatch counts one CRC24 error (top counter ``0x82``). A
received CRC24 error on a rebuilt word is therefore replaced with a good value and counted.
A kept word is never compared, and a word to which a rule was applied is not compared even
when its XOR mask is zero. The first control word after an alignment start, every control
word of a row in which some but not all words are framing words, and the first control
word after such a row are counted neither as rebuilt nor as beyond the closers. The row engine also counts rows, framing rows
included (``0x88``), rebuilt control words (``0x89``) and applied words per rule (``0x84``
to ``0x87``).

Corruption rules
----------------

The top holds four corruption rules, k = 0 to 3. Their fields are listed with the registers
in :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Use
   * - match mask, match value
     - 40 (bits 63:24)
     - a control word matches when (word XOR value) AND mask is zero on bits 63:24
   * - lane mask
     - 12
     - lanes in which the rule matches
   * - XOR mask
     - 64
     - bits 63:24 are XORed onto the word, bits 23:0 flip the CRC24 that is sent
   * - mode
     - 2
     - 0 off, 1 every match, 2 once, 3 every Nth match
   * - N
     - 16
     - period of mode 3, where 0 and 1 act as 1
   * - rule term
     - 24
     - G of {XOR mask bits 63:24, 24 zeros}, computed in hardware from the active XOR mask

Matching and priority
~~~~~~~~~~~~~~~~~~~~~

A control word in lane i matches rule k when the mode is not off, bit i of the lane mask is
set and the received word (before any rule) matches on bits 63:24. The lowest-numbered
matching rule is the word's winner, and only the winner counts the match. A rule in once
mode that has already fired still wins its matches, so a higher-numbered rule does not
take them.

Modes
~~~~~

* Every match: every winning match is applied.
* Once: the first winning match after the control write is applied, and the rule disarms.
* Every Nth: the Nth, 2Nth and later winning matches since the control write or the core
  reset are applied, counted in stream order, lane 0 first within a row and rows in
  order.

An applied rule XORs bits 63:24 of the XOR mask onto the word and its bits 23:0 onto the
CRC24 field that is sent. The rule term is the change of the CRC24 field that the XOR on
bits 63:24 causes, which the row engine needs for kept words.

Shadow and active sets
~~~~~~~~~~~~~~~~~~~~~~

The match mask, match value, lane mask and XOR mask are written to a shadow set. A write of
``RULE_CTRL`` copies the shadow fields into the active set together with the mode and N it
carries, re-arms a once rule and restarts the Nth count. A row takes every rule field it
uses from the active set in force when it is at T1 and carries them to T6. The first row at
T1 after the control write is the first to use the new set and the first counted by the
restarted mode.

Transmit lane
-------------

Each partition holds two transmit lanes (``liu_tx_lane``). A word passes the ``row_in``
register, the delay line, the framing rules, CRC32 insertion, the scrambler and the
disparity stage to the ``tx`` output register. A lane sends one word in every cycle in which
a row arrived, so it raises its valid at most 50 times in any 67 cycles while the receive
PHY keeps that rate.

Delay line
~~~~~~~~~~

``liu_tx_delay`` delays the lane by d words, d from 0 to 127 (``TX_DELAY``). Payload bits
63:0 are stored in a ``fakeregfile_128x64`` through ``liu_sram_128x64`` and bits 66:64 in
flops. A delay of 0 takes a bypass register.

* A reset or a write of ``TX_DELAY`` starts a new period, and the word that arrives in that
  cycle is its first word.
* For the k-th word of the period, the lane sends a filler when k is less than d, and
  otherwise the word (k - d) of the same period. Words of the old period not yet sent are
  dropped.
* A filler is a Skip word in the row format (framing flag 1, header ``10``, Skip payload).
* The read address trails the write address by d, so an address is never read in the cycle
  it is written.

A delay change while traffic runs moves the lane's Sync positions, so the receiver
downstream sees bad Sync words on that lane.

Framing rules
~~~~~~~~~~~~~

Each lane has one framing rule for Sync, one for Scrambler State and one for Diagnostic
words. A word's kind is found from its framing flag and block type at the output of the
delay line, before any rule, and that kind is used by every later stage. A word is of the
Sync or Scrambler State kind only when the receive lane passed it plain, since only then is
its framing flag set.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Use
   * - mask
     - 64
     - payload bits that the rule changes
   * - value
     - 64
     - the value written by an overwrite
   * - operation
     - 1
     - 0 flip (payload XOR mask), 1 overwrite (payload AND NOT mask, OR value AND mask)
   * - header flip
     - 2
     - XORed onto the header
   * - mode
     - 2
     - 0 off, 1 every word of the kind, 2 once, 3 every Nth word of the kind
   * - N
     - 16
     - period of mode 3, where 0 and 1 act as 1

The mask and value are shadow fields. A write of the rule's ``CTRL`` register copies them to
the active set with the operation, header flip, mode and N it carries, re-arms a once rule
and restarts the Nth count. The copy is in force for the word at the rule stage in the
cycle after the write, and the restarted Nth count includes that word. Header flips are
applied at the rule stage, which is equivalent to applying them last, because only the
disparity stage reads the header after it.

A Diagnostic rule changes payload bits 63:32 before the CRC32 is computed and bits 31:0
after the CRC32 is inserted. A flip of bits 31:0 gives CRC32 XOR mask, and an overwrite
gives (CRC32 AND NOT mask) OR (value AND mask). A change of the status bits alone therefore
leaves a good CRC32, and a change of the CRC32 bits alone gives exactly the programmed
error. Because the kind was found before the rules, a Sync word whose block type a rule
changed still goes out plain and still restarts the CRC32.

CRC32 insertion
~~~~~~~~~~~~~~~

``liu_tx_crc32`` computes the CRC32 over each metaframe as sent, after the rule changes of
Sync and Scrambler State words and of Diagnostic bits 63:32. It restarts at every Sync word
and inserts the field into bits 31:0 of every Diagnostic word. Received CRC32 errors are
therefore counted by the receive lane and replaced by a good value. The state field is left
out only in words of the Scrambler State kind, so a descrambled word that reads as a
Scrambler State word is covered whole, and a receiver that finds that field by its block type
counts a CRC32 error in that metaframe.

Transmit scrambler
~~~~~~~~~~~~~~~~~~

``liu_tx_scrambler`` sends plain exactly the words of the Sync and Scrambler State kinds,
which are the words that the receive lane passed plain, and scrambles every other word with
the running state, fillers included. A word that the receive lane descrambled is therefore
scrambled again, even when its bits read as a Sync or Scrambler State word, and a line error
in it reaches the far end as it came. The scrambler loads its state from payload bits 57:0
of every word of the Scrambler State kind as it arrived at the transmit lane, before any
framing rule changed it, and advances 64 steps per word. A Scrambler State rule therefore changes the value sent without changing
the scrambling, and the receiver downstream sees a bad Scrambler State. Because the receive
lane forwards the running state in that field while it is in lock, the transmit scrambler
loads the state that the receiver kept, and a damaged field received in lock is not passed
on to the scrambling.

Running disparity
~~~~~~~~~~~~~~~~~

``liu_tx_disparity`` applies the rule under `Disparity`_ in a loop of one word per cycle.
The running disparity is held in 10 bits and saturates at -512 and +511 rather than wrap,
because invalid headers can push it in one direction.

Output equals input
~~~~~~~~~~~~~~~~~~~

With an error-free input, no rule programmed, every delay 0 and alignment held, every
output word equals the input word of its lane once the inversion bit is undone on both.
Received CRC24 and CRC32 errors are counted and replaced by good values, except on kept
control words. This is the main invariant of the testbench. A ``TX_DELAY`` write breaks it
on that lane until the next whole metaframe. A Scrambler State word whose field differed
from the running state while its lane was in lock leaves with the running state in that
field.

Configuration
-------------

The control processor sends command packets on ``cfg_in`` and receives exactly one response
packet for every accepted command on ``cfg_out``, in order. The packet formats, status codes
and register map are in :doc:`interface`.

Command path
~~~~~~~~~~~~

The stream logic (``liu_cfg_stream``) and the crossing (``liu_cfg_cdc``) sit at the west end
of the strip in ``clk_cfg``. The stream logic takes one command at a time. It checks the
packet, and a malformed packet is answered with status 1 and has no effect. A register read
of a run is issued as one register transaction per register, and each answer is sent before
the next is issued. ``cfg_in_tready`` stays low from the last word of a command until the
last word of its response has been taken.

The crossing carries one register transaction at a time to ``clk_core`` by a request toggle
with the operation, address, write data and clear bit held. The core side answers with an
acknowledge toggle and holds the status and read data. The register master
(``liu_reg_master``) decodes the address, answers a bad address with status 2 and drives
the register bus.

Register bus
~~~~~~~~~~~~

The register bus runs along the strip from the register master to the top's own registers
and to every partition, pipelined with the same depth to every partition. A request is one
cycle of ``reg_sel`` with ``reg_write`` or ``reg_read``. A partition answers a read with
``reg_rvalid`` a fixed number of cycles later and never answers a write, and ``reg_rdata``
is zero when ``reg_rvalid`` is low. The partition address carries the clear-after-read bit
and the slot. Because requests travel in order and one at a time, a read that follows a
write of the same register returns the written value. The bus timing is given in
:doc:`interface`.

Core reset during a command
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command is cut off when a core reset is seen between the acceptance of its first word
and the end of its last register transaction. A cut-off command is still answered once.

* When its response has not started, the response is a header with status 3. A write cut
  off this way leaves no effect after the reset, because the reset returns every register
  to its reset value.
* A response has started once its header is presented. Data words already fetched are
  still sent, and the response ends with one more word, formatted as a header with
  status 3, with ``tlast``.
* A command whose words arrive across a core reset waits with ``cfg_in_tready`` low and is
  then answered with status 3, or with status 1 when it is malformed.
* A command whose register transactions all finished before the reset is answered
  normally, even when the reset comes before its response leaves.

Configuration reset
~~~~~~~~~~~~~~~~~~~

``rst_cfg_n`` is the reset of both configuration stream interfaces, as ``ARESETn`` is for an
AXI4-Stream interface. The control processor's master on ``cfg_in`` and its slave on
``cfg_out`` are reset with it and abandon any packet in progress.

* ``cfg_in_tready`` and ``cfg_out_tvalid`` are low from at most three ``clk_cfg`` cycles
  after ``rst_cfg_n`` falls (the two-flop synchroniser and the output register) until the
  reset has ended. A word that moves in those first cycles belongs to the abandoned packet.
* After the reset, the first word accepted on ``cfg_in`` is taken as the header of a new
  command, and the first word sent on ``cfg_out`` is the header of a new response. No part
  of a packet from before the reset is joined to a later one in either direction.
* The command in flight gets no response. A write that had already passed to the core takes
  effect there at most once.

A core reset alone leaves both stream interfaces in place, as described under
`Core reset during a command`_.

Crossing reset handshake
~~~~~~~~~~~~~~~~~~~~~~~~

The crossing has its own reset handshake, so that no command is replayed or invented by a
reset of one side.

* Each side drives a held in-reset flag to the other through a two-flop synchroniser.
* The side that was not reset clears its toggle only after it has seen the other side in
  reset.
* Neither side acts on a toggle until both sides are out of reset and cleared.
* A side that captures the held data on a new toggle waits two extra cycles, watching the
  far side's in-reset flag, before it acts, because a far reset can clear the held data
  one cycle before its flag is seen.
* When the configuration side is reset during a transaction, the core side finishes the
  transaction and drops its answer.

``cfg_in_tready`` is low while either side is in reset or the handshake has not completed.
The first transfer with ``cfg_in_tready`` high after a reset is accepted.

Reset
-----

``rst_core_n`` and ``rst_cfg_n`` are active low and asynchronous to both clocks. Each is
synchronised in its own domain by ``liu_reset_sync`` (two flops), and every flop then sees a
synchronous reset, because the ASAP7 scan flops have no asynchronous reset. A reset must
last at least 8 cycles of its clock with the clock running. The core reset reaches each
partition as ``rst_n`` through the same number of register stages.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Cleared
     - Kept
   * - core
     - receive lanes (block and metaframe lock, FIFOs), alignment controller and epochs,
       row engine state, transmit lanes (delay line restarted with fillers, scrambler,
       CRC32, disparity), every register and counter to its reset value, core side of the
       crossing
     - the configuration side, which answers the command in flight with status 3
   * - configuration
     - stream logic, any packet in progress in either direction, configuration side of
       the crossing
     - the core with its registers, counters and traffic

After a core reset each receive lane hunts again and each FIFO waits for a Sync word in
lock, as after a restart. After a configuration reset, both stream interfaces start at a
packet boundary as described under `Configuration reset`_, and a transaction that had
already reached the core finishes there with its answer dropped.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - FIFO read and write of one entry
     - never happens. A write that finds 64 unread entries is an overflow even with a read
       in the same cycle, so the write address differs from the read address.
   * - FIFO read in the restart cycle
     - served from the contents before the flush. A write due in the restart cycle is
       dropped.
   * - delay-line read and write of one address
     - never happens. The read address trails the write address by d of 1 to 127, and a
       delay of 0 takes the bypass.
   * - delay write while words are in the delay line
     - the new period starts with the word of the write cycle, and unsent words of the old
       period are dropped
   * - rule write while a row passes
     - each row uses one active set, the one in force at its T1, from match to the CRC
       flips and the rule term
   * - framing rule write while a framing word passes
     - each word uses one active set. The word at the rule stage in the cycle after the
       write uses the new one.
   * - counter clear and event in one cycle
     - the read returns the count before the clear, and the counter then holds the
       increment of that cycle
   * - register write and read of one register
     - in order, because one transaction is in flight at a time. The read returns the
       written value.
   * - core reset during a command
     - exactly one response, ending with status 3 as described under `Core reset during a
       command`_
   * - configuration reset during a command
     - no response. The transaction finishes in the core if it had started there.
   * - configuration reset during a response
     - the rest of the response is dropped, and the next response starts with its header
   * - restart while reads are in flight
     - every read sent before the restart reaches its FIFO before the restart, and its row
       passes through the unit. No push of the old epoch is counted.
   * - two restart causes a few cycles apart
     - one restart when the later cause is an overflow of the old epoch, which is ignored.
       A cause that belongs to the new alignment restarts again when the holdoff of 16
       cycles ends, and each restart counts one loss.
   * - Sync row flags of a row read before a restart
     - not counted. The restart disarms the check and clears the counts, and the check is
       armed again when the first row of the new alignment can have returned its flags.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty
     - Domain
   * - ``clk_core``
     - 941 ps (1.0625 GHz)
     - 30 ps setup, 8 ps hold
     - data path, alignment, registers and counters, register bus, core side of the
       crossing
   * - ``clk_cfg``
     - 3.2 ns (312.5 MHz), asynchronous to ``clk_core``
     - 100 ps
     - stream logic and configuration side of the crossing

Every path between the clocks passes a two-flop synchroniser (``liu_sync_2ff``) or is held
stable until a synchronised toggle has been seen, and is bounded to one core period. The
modes are ``func`` and ``shift`` (scan shift, both clocks at 100 MHz, ``scan_en`` high).

Reset synchronisers and pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``liu_reset_sync`` samples the asynchronous reset in two flops of its own clock, and both
assertion and release are synchronous. In the top, the synchronised core reset passes one
common stage and then one stage per destination, to the top's own logic and to each
partition's ``rst_n``. The last stage of each partition's reset stands in the channel
beside it.

Clock gates
~~~~~~~~~~~

Clock gates are instantiated in the RTL only through ``liu_clock_gate``, an ``ICGx1`` with
SE on ``scan_en``. The wrapper ORs its reset input into the enable, so every gated register
sees the synchronous reset. In release 1.0.1 the gates serve the shadow and active fields of
the corruption rules (20 gates in the top) and of the framing rules (18 gates in each
partition), which change only on register writes, and take their domain's synchronised
reset. Release 1.1 adds the gates of `Power design`_, whose reset inputs are given under
`Gate resets`_.

Scan
~~~~

The design uses full scan. Each partition has 8 chains. At the top the chains are
concatenated in the order pair 0 to 5 and then the top's own flops, from ``scan_in[7:0]``
to ``scan_out[7:0]``, so that every partition's scan inputs are wired as in the RTL. A
ninth chain (``scan_in[8]``, ``scan_out[8]``) holds the ``clk_cfg`` flops. The chains are
stitched in the layout. The top's part of each chain takes one eighth of the strip's height
and runs from pair 5 west to the west edge. A lockup latch (``DLLx1``, open while the clock
is low) follows pair 5 and each change between the top's clock branches. SRAMs, clock gates
and synchronisers are reached only through their wrappers.

Power design
------------

Release 1.1 draws less power than release 1.0.1 on the measured stream of the workload run,
with nothing changed at the ports. Clock gates are added in front of registers that hold or
discard their value in most stream cycles. Function, ports, port timing, the outline, pins
and macros, clocks, modes and every other target stay as in release 1.0.1, and the
testbench and the reference model are those of release 1.0.1. Release 1.1 is built on the
updated kit from synthesis on.

The top of this build keeps release 1.0.1's registers on the free clock, apart from its
event counters, and takes the word classes of `Word classes`_. On the top's first tree
stage with all its gates (run 17, on the partition's views from its tree stage), the
trunk's branches gave the gates' clock pins 169 to 431 ps and their registers 298 to 520 ps
at SS on placement parasitics, and global routing read up to -101 ps of setup at SS and
-110 ps of hold at FF. The sections below on the row engine's stages, idle rows, the
rule commit, the top's register bus and its configuration path therefore describe gates
that are not built, until the top's tree balances them.

.. list-table:: Power on the measured stream at TT
   :header-rows: 1

   * - Level
     - Release 1.0.1
     - Release 1.1, at most
   * - partition ``liu_lane_pair``, its four SRAMs at 1.5 mW included
     - 29.30 mW (run 12)
     - 24.9 mW
   * - whole unit, six partitions and the top
     - 215.29 mW (run 14)
     - 183.0 mW

The window is the one that sign-off reads, from ``FIGURE stream_start_ns`` to
``FIGURE stream_end_ns`` of the workload run, 60 whole periods of 67 cycles. Only the design
may lower the figure. The activity, the window, the corner and the SRAM figure stay as they
are, no reset that the reset testbench reads is removed and no pipeline stage is taken out.

In a partition the flip-flops draw 10.85 mW, 9.55 mW of it internal and nearly all of that
at the clock pins, and the clock tree 4.47 mW in 494 buffers (run 12). At the top the row
engine draws 20.90 mW, 13.27 mW of it in 6,840 registers that load in every cycle, and the
clock tree 10.26 mW in 1,214 buffers (run 14). Rows arrive in 50 of every 67 cycles and no
register is written during the stream, so many of these clock edges load a value that is
never used.

Gate groups
~~~~~~~~~~~

Every new gate is a ``liu_clock_gate``. A gate holds its registers in the cycles in which
its enable is low, and the tables below give, for each group, the enable and the cycles in
which holding is safe.

.. list-table:: New gates
   :header-rows: 1

   * - Group
     - Level
     - Flops
     - Gates
     - Enable
     - Gate reset input
   * - framing flag memories
     - partition
     - 1,152
     - 48
     - write of a word of the block
     - tied low
   * - data stages of the lanes
     - partition
     - 2,452
     - 30
     - valid of the stage before
     - ``local_rst_n`` of the module
   * - read data
     - partition
     - 64
     - 1
     - bus strobe
     - ``local_rst_n`` of the module
   * - hunting offset and ``MF_LEN``
     - partition
     - 174
     - 4
     - load condition of release 1.0.1
     - ``local_rst_n`` of the module
   * - event counters
     - partition
     - 640
     - 20
     - increment or clear of the counter
     - ``local_rst_n`` of ``liu_pair_regs``
   * - row engine stages T1 to T6
     - top
     - 6,546
     - 77
     - valid of the stage before
     - ``top_rst_n``
   * - register bus and read data
     - top
     - 968
     - 14
     - bus strobe or answer valid
     - ``top_rst_n``
   * - configuration path
     - top
     - 364
     - 5
     - load condition of release 1.0.1
     - ``top_rst_n``
   * - event counters
     - top
     - 320
     - 10
     - increment or clear of the counter
     - ``top_rst_n``

A partition then holds 121 gates (18 in place and 103 new). The top as built holds 30 (20 in place and its 10 event counters' gates), and 126 with every gate of the plan (20 and 106).

Framing flag memories
~~~~~~~~~~~~~~~~~~~~~

The framing flags and headers (bits 66:64) of ``liu_tx_delay`` (128 words of 3 bits per
lane) and ``liu_rx_align_fifo`` (64 words) are flops. A word is written once in 128 or 64
writes, so these flops hold in nearly every cycle. One gate serves a block of eight
consecutive words (24 flops), and its enable is the write strobe of the block. Within the
block each word keeps its own write enable in front of its flops, because only one of the
eight words is written at a time. Reads need no clock.

.. list-table::
   :header-rows: 1

   * - Memory
     - Gates per lane
     - Enable of block b
     - Holds in
   * - ``flag_memory`` of ``liu_tx_delay``
     - 16
     - ``row_valid`` and ``write_address[6:3]`` equal to b
     - every cycle without a write to the block
   * - ``flag_memory`` of ``liu_rx_align_fifo``
     - 8
     - ``write`` and ``write_pointer[5:3]`` equal to b
     - every cycle without a write to the block

The delay line's gates take ``row_valid`` and not ``accept``, so that ``rst_n`` stays out of
their enable, and the word enable inside the block stays ``accept`` with the word's whole
address as today (``write`` and the address in the FIFO). The gate therefore never decides
what is written, whether it opens for a write or for ``scan_en``, and it saves only clock
power. These gates take no reset, because the flag words have no reset and every word is
written before it is read. The delay line reads only words of the current period, and the
FIFO reads only entries written since its last restart.

Each block is a generate scope named ``flag_memory`` that holds its gate and its eight words
(``flag_memory[b].word``). One array is not clocked by several gates, because synthesis does
not map an array written on several clocks to flops, and the scope keeps the ``flag_memory``
prefix of the register names that the gate cost report reads. The words are read through
``flag_words``, a wire array of all 128 or 64 words.

The block size is chosen from the gates' own clock power and area. A gate whose clock runs
draws about 0.4 uW (the 18 gates in place draw 0.007 mW together in run 12). The 24 flops
of a block clock in one of 16 writes of the delay line or one of 8 writes of the FIFO. At the
stream's 50 writes in 67 cycles the flag flops then keep about 0.1 mW of the 1.5 mW that
their clock pins draw in run 12, and the 48 gates add 0.02 mW and 12.6 um2. A gate for every
word would need 384 gates, about 101 um2 and 0.15 mW of their own clock, which is more than
the 0.09 mW of flop clock power that it would save over blocks of eight. Blocks of four words
would save about 0.03 mW more for another 12.6 um2. Eight words also fit in one leaf cluster
of the partition tree, whose flow settings cluster 30 sinks, so each gate drives its flops
directly.

Data stages of the lanes
~~~~~~~~~~~~~~~~~~~~~~~~

A data stage of a lane loads in every cycle in release 1.0.1, whether or not its word is
valid. In release 1.1 its clock is gated by the valid of the stage before, so it loads a
valid word and holds in every cycle without one. Each lane has one gate for each stage in
the table. The valid flags themselves stay on the free clock with their resets, so a valid
still drops in the cycle after its word has passed.

.. list-table:: Gated stages of each lane
   :header-rows: 1

   * - Module
     - Registers
     - Flops
     - Enable
     - Reset today
   * - ``liu_lane_pair``
     - ``rx_data_q`` of the slot
     - 67
     - ``rx_a_valid`` or ``rx_b_valid`` (port)
     - none
   * - ``liu_rx_block_lock``
     - ``coarse_word``, ``fine_offset``
     - 77
     - ``rx_valid``
     - ``rst_n``
   * - ``liu_rx_block_lock``
     - ``word``
     - 67
     - ``coarse_valid``
     - ``rst_n``
   * - ``liu_rx_descrambler``
     - ``stage_payload``, ``stage_header``, ``stage_sync``, ``stage_state``
     - 68
     - ``word_valid``
     - ``rst_n``
   * - ``liu_rx_descrambler``
     - ``plain_header``, ``plain_payload``, ``sync_word``, ``state_word``, ``state_mismatch``
     - 69
     - ``stage_valid``
     - ``rst_n``
   * - ``liu_rx_metaframe``
     - ``row_word``
     - 67
     - ``plain_valid``
     - ``rst_n``
   * - ``liu_rx_crc32``
     - ``term``, ``term_field``, ``term_diagnostic``
     - 65
     - ``plain_valid``
     - ``rst_n``
   * - ``liu_tx_delay``
     - ``stage_bypass``, ``stage_flags``
     - 67
     - ``row_valid``
     - none
   * - ``liu_tx_delay``
     - ``delayed_word``, ``delayed_kind``
     - 69
     - ``stage_valid``
     - none
   * - ``liu_tx_framing``
     - ``word_out``, ``kind_out``, ``side_out``
     - 127
     - ``valid_in``
     - none
   * - ``liu_tx_crc32``
     - ``term``, ``stage_word``, ``stage_kind``, ``stage_side``
     - 159
     - ``valid_in``
     - none
   * - ``liu_tx_scrambler``
     - ``word_out``
     - 66
     - ``valid_in``
     - none
   * - ``liu_tx_disparity``
     - ``count_word``, ``byte_ones``, ``count_header_ones``
     - 100
     - ``valid_in``
     - none
   * - ``liu_tx_disparity``
     - ``sum_word``, ``sum_payload_ones``, ``sum_header_ones``
     - 75
     - ``count_valid``
     - none
   * - ``liu_tx_disparity``
     - ``change_word``, ``change_positive``, ``plain_change``, ``inverted_change``
     - 83
     - ``sum_valid``
     - none

A held stage changes nothing, because every reader in the partition already takes the
stage's valid. Block and metaframe lock, the descrambler and scrambler states, the CRC32
registers, the FIFO write, the framing rules, the delay line's pointers and flag writes and
the running disparity all load only on a valid word, and every other reader is the next
stage.

Two registers of the lanes that load in every cycle or on the valid stay as they are. The
enable of ``row_in_q`` would come from the ``row_in_valid`` pin, whose 711 ps outside leave a
gate 93 ps, for a gain of about 0.06 mW. The transmit output register ``tx_data`` keeps its
reset timing for the reset testbench, as described under `Gate resets`_. In
``liu_tx_delay`` the flags ``stage_valid``, ``stage_memory`` and ``stage_filler`` also stay
free.

The receive port register of each slot stands in the slot's generate scope
(``g_lane[slot].rx_data_q``) beside its gate, because one array behind two gates is not
mapped to flops, as described under `Framing flag memories`_.

Row engine stages
~~~~~~~~~~~~~~~~~

Each stage of the row engine is gated by the valid of the stage before. Each stage has one
gate for the fields of each lane and, from T2 on, one gate for the fields of the whole row.

.. list-table:: Gated stages of ``liu_row_engine``
   :header-rows: 1

   * - Stage
     - Enable
     - Fields of lane i (flops)
     - Fields of the row (flops)
   * - T1
     - ``row_valid`` (all six ``row_out_valid`` high)
     - ``t1_words`` (67)
     - none
   * - T2
     - ``t1_valid``, from its copy ``t1_gate_enable``
     - ``t2_inverted_words``, ``t2_control``, ``t2_data``, ``t2_weighted``,
       ``t2_win_valid``, ``t2_win_rule`` (96)
     - ``t2_partial``, ``t2_xor_high``, ``t2_adjust`` (257)
   * - T3
     - ``t2_valid``
     - ``t3_words``, ``t3_segment``, ``t3_first_control``, ``t3_lone_control``,
       ``t3_later_burst_end``, ``t3_room``, ``t3_room_after_first``, ``t3_win_valid``,
       ``t3_win_rule``, ``t3_rank`` (103)
     - ``t3_partial``, ``t3_row_last``, ``t3_any_control``, ``t3_any_data``,
       ``t3_data_tail``, ``t3_data_before_first``, ``t3_count``,
       ``t3_inverted_xor_high``, ``t3_inverted_adjust`` (301)
   * - T4
     - ``t3_valid``
     - ``t4_inverted_words``, ``t4_mismatch``, ``t4_rebuilt``, ``t4_exceeded``,
       ``t4_applied``, ``t4_win_rule`` (73)
     - ``t4_xor_high``, ``t4_adjust`` (256)
   * - T5
     - ``t4_valid``
     - ``t5_words`` (67)
     - ``t5_errors``, ``t5_closers_exceeded``, ``t5_rule_hits``, ``t5_rebuilt_count`` (28)
   * - T6
     - ``t5_valid``
     - ``t6_inverted_words`` (67)
     - ``t6_errors``, ``t6_closers_exceeded``, ``t6_rule_hits``, ``t6_rebuilt_count`` (28)

``t1_gate_enable`` is a second register loaded and reset like ``t1_valid``. It drives only
the T2 gates, because ``t1_valid`` feeds the word classes and its paths keep only 57.1 ps
at SS (run 14). It is an instance of its own (``u_t1_gate_enable``, a ``liu_channel_stage``),
because synthesis merges two equal registers of one module into one.

The lane gates are ``g_t1_lane[i].u_gate`` to ``g_t6_lane[i].u_gate`` and the row gates
``u_t2_row_gate`` to ``u_t6_row_gate``. Each lane's fields are registers of its generate
block (``g_t3_lane[i].segment``, for example), and the stage arrays of the table
(``t3_segment``) gather them, because the lint rejects one variable written from blocks on
different clocks.

The valid flags ``t1_valid`` to ``t5_valid`` and ``out_valid``, the start marks
``t1_start`` to ``t3_start``, the commit and the rule-mode fields, ``sync_row`` and
``sync_lanes``, and the event registers stay on the free clock.

Idle rows
~~~~~~~~~

In release 1.0.1 a cycle without a row passes through T1 to T6 as an empty row, because
``liu_row_classify`` ANDs every word class with ``t1_valid``. An empty row has no framing,
control or data word, so it has no match, winner, closer, rebuilt or compared word. Once the
stages hold, the registers after an idle cycle still carry the last valid row, so every
reader of a stage that is not the next stage takes the stage's valid first. The table shows
that in both forms an empty row leaves each of them unchanged.

.. list-table:: Readers of the gated stages
   :header-rows: 1
   :widths: 20 22 30 28

   * - Reader
     - Reads
     - On an empty row in release 1.0.1
     - Release 1.1
   * - ``carried`` in ``liu_crc24_state``
     - ``t3_row_last``, ``t3_any_control``, ``t3_any_data``
     - both flags are 0, so ``carried`` holds
     - loads only when ``t3_valid`` is high and either flag is set, from a new valid input
       of the module
   * - ``distance``, ``near`` and ``armed`` of each rule in ``liu_rule_mode``
     - ``t3_count``, ``t3_win_valid``, ``t3_win_rule``, ``t3_rank``
     - every count is 0, so no winner passes. ``distance`` keeps its value, ``near`` stays
       equal to ``distance`` below 16 and 15 otherwise, and ``armed`` is kept
     - the step, the branch without a commit, is taken only when ``t3_valid`` is high. The
       commit is taken in any cycle
   * - ``start_pending`` and ``data_pending`` in ``liu_row_closers``
     - ``t3_partial``, ``t3_any_control``, ``t3_any_data``, ``t3_data_tail``
     - with ``t3_start`` also 0, both bits keep their values
     - both update only when ``t3_valid`` is high
   * - ``ev_crc24_errors``, ``ev_closers_exceeded``, ``ev_rule_hits``, ``ev_rebuilt``
     - the T6 counts
     - every count is 0
     - each takes its T6 count when ``out_valid`` is high and 0 otherwise. ``ev_row``
       stays ``out_valid``
   * - ``sync_row`` and ``sync_lanes``, read by ``liu_align_ctrl``
     - ``t1_words`` through ``liu_row_classify``
     - 0, because every class is ANDed with ``t1_valid``
     - unchanged. Both stay on the free clock with their reset

Without these qualifiers a data row followed by an idle cycle would advance ``carried``
twice, and the next rebuilt control word would leave with a wrong CRC24. Errors, closers and
rule hits would be counted twice, an every-Nth rule would step twice, and a held
``sync_row`` would count a second Sync row and a second miss for each lane missing from it.
The update of ``liu_row_closers`` happens to give the same bits on a repeated row, but it
takes the valid as well, so that no state depends on that. The mark ``row_start`` enters as
``t1_start`` only with a valid row and is not affected.

Rule commit
~~~~~~~~~~~

The rule commit and the rule fields that ``liu_rule_mode`` reads stay on the free clock:

* ``t2_commit``, ``t2_mode`` and ``t2_nth``,
* ``t3_mode``, ``t3_period_last`` and ``t3_divisor``.

A ``RULE_CTRL`` write in a cycle without a row at T1 then still reaches T2 as a one-cycle
commit beside the new N, and ``liu_rule_mode`` restarts from the period of that write. A
gated ``t2_commit`` would lose such a commit or repeat it after the next valid edge, which
leaves a once rule unarmed or arms it again after it has fired. A free ``t2_commit`` beside
a gated ``t2_nth`` would restart the rule from the old period. With these fields free, a
rule write keeps the behaviour of the design review's row R8 in idle cycles too. Each row
uses the set in force at its T1, from the match to the CRC flips, and the restarted count
begins with the first row matched under the new set. The T3 copies stay free as well, so
that ``liu_rule_mode`` sees the same inputs in every cycle as in release 1.0.1 and only its
step takes the valid. The fields that travel with the row for its CRC flips and rule term
(``t2_xor_high``, ``t2_adjust`` and their copies to T4) load with their row and are gated
with their stages.

Register bus gates
~~~~~~~~~~~~~~~~~~

No register transaction runs during the measured stream, and a transaction occupies the bus
for a few cycles. The address, data and read-data registers of the bus are therefore gated
on the bus strobe, except the partition's port register. The strobes themselves (``reg_sel``, ``reg_write``, ``reg_read``,
``reg_rvalid``, ``top_sel``, ``top_rvalid``) and the alignment pulses that share the channel
stages (``aln_restart``, ``aln_read`` in ``u_control``, and the push, epoch, lock and
overflow stages) have no row valid and stay on the free clock.

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Flops
     - Gates
     - Enable
     - Holds in
   * - partition
     - ``reg_rdata`` of ``liu_pair_regs``
     - 64
     - 1
     - ``access_read`` or ``reg_rvalid``
     - all other cycles, holding 0
   * - top
     - ``u_data`` of ``g_channel[p]`` (``pair_reg_addr``, ``pair_reg_wdata``)
     - 76 each
     - 1 each
     - ``reg_sel[p]``
     - every cycle without a request to pair p. The partition samples the stage only with
       its ``reg_sel``, which ``u_control`` carries beside it in the same cycle
   * - top
     - ``reg_rdata`` of pair p
     - 64 each
     - 1 each
     - ``pair_reg_rvalid[p]`` or ``reg_rvalid[p]``
     - all other cycles, holding 0
   * - top
     - ``top_rdata`` of ``liu_top_regs``
     - 64
     - 1
     - ``access_read`` or ``top_rvalid``
     - all other cycles, holding 0
   * - top
     - ``answer_data_q`` of ``liu_reg_master``
     - 64
     - 1
     - any bit of ``answer_valid`` or ``answer_valid_q``
     - all other cycles, holding 0

The read-data registers load the answer and then the zero of the cycle after it, so they
carry the same value as in release 1.0.1 in every cycle. A partition's ``reg_rdata`` is
therefore still 0 whenever ``reg_rvalid`` is low, in the first cycle of a core reset too,
because it keeps ``rst_n`` as its reset (see `Gate resets`_). The partition's port
register (``reg_addr_q``, ``reg_wdata_q``, 76 flops) stays on the free clock, because an
enable from the ``reg_sel`` pin leaves a gate only 93 ps (timing and area budgets, section
*Clock gate enables*), which gates beside the pins missed by up to 41.1 ps after the tree
stage. The bus is idle in the stream, so these flops seldom toggle.

Enable-held registers
~~~~~~~~~~~~~~~~~~~~~

A register that already holds through an enable multiplexer is gated only where its enable
is low in nearly every stream cycle, and only in groups of at least eight flops. The gate's
enable is the condition under which the register loads today, so the group holds in the
same cycles as in release 1.0.1. Where that condition is late, the enable may be widened to
a condition read from registers, and the multiplexer then stays.

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Flops
     - Enable
   * - partition
     - ``offset_select``, ``bit_offset`` of ``liu_rx_block_lock``
     - 74 per lane
     - ``block_lock`` low (hunting), with the slip logic left in front of the flops
   * - partition
     - ``lane_metaframe_length`` of each slot in ``liu_pair_regs``
     - 13 per slot
     - write of ``MF_LEN`` to the slot
   * - top
     - ``access_clear``, ``access_address``, ``access_wdata`` of ``liu_top_regs``
     - 73
     - ``top_sel``
   * - top
     - ``reg_addr``, ``reg_wdata`` of ``liu_reg_master``
     - 76
     - ``transaction_start`` with a valid address
   * - top
     - ``transaction_status``, ``transaction_rdata`` of ``liu_reg_master``
     - 66
     - the cycle in which a transaction ends (``transaction_end``, which also sets
       ``transaction_done``)
   * - top
     - ``transaction_op``, ``transaction_address``, ``transaction_wdata``,
       ``transaction_clear`` of ``liu_cfg_cdc``
     - 83
     - a new request taken in ``CORE_IDLE``
   * - top
     - ``held_status``, ``held_rdata`` of ``liu_cfg_cdc``
     - 66
     - ``transaction_done`` in ``CORE_BUSY`` with the link alive and the answer not
       dropped

Each of the five gates at the top takes exactly the load condition of release 1.0.1, and
every one of these conditions is decoded from registers, so the registers behind them keep
no multiplexer. Their gates are ``u_gate_access`` in ``liu_top_regs``, ``u_gate_request``
and ``u_gate_result`` in ``liu_reg_master``, and ``u_gate_take`` and ``u_gate_answer`` in
``liu_cfg_cdc``, all on ``clk_core``.

Registers whose enable is the word valid stay under their multiplexers. These are the
previous word of ``liu_rx_block_lock``, the scrambler states of ``liu_rx_descrambler`` and
``liu_tx_scrambler``, the FIFO's ``row_word`` and ``read_flags``, the CRC32 registers, the
running disparity and ``tx_data``. A gate would save about a quarter of their clock-pin power,
about 0.4 uW a flop, while removing the multiplexer takes about 0.175 um2 a flop (an
``AO21x1`` and a ``NOR2x1`` in the netlist of the partition measured in run 12). The
partition's area window lies about 56 um2 below release 1.0.1, as described in the timing and
area budgets (section *Partition area window*). ``TX_DELAY`` (7 flops) stays as it is, being
below eight. The choice rests on the function, because the lanes stay in lock and no
register is written in the window, and the activity of the workload run on the window is to
confirm it when the power table of release 1.1 is made.

Event counters
~~~~~~~~~~~~~~

Each ``liu_counter`` has a gate in front of its 32 flops, 20 in each partition
(``u_regs.g_slot[*].g_counter[*].u_counter``) and 10 at the top
(``u_top_regs.g_counter[*].u_counter``). The enable is a nonzero increment or a clear, so a
counter is clocked only in the cycles in which its value can change. In every other cycle
release 1.0.1 loaded the value that the counter already held, so every read returns the same
count as before. The add, the clear and the saturation are unchanged, and a saturated
counter is still clocked by its events and loads all ones again.

.. list-table::
   :header-rows: 1

   * - Level
     - Increment from
     - Clear from
     - Holds in
   * - partition
     - the lanes' event registers (``ev_invalid_header``, ``ev_block_lock_loss``,
       ``ev_metaframe_lock_loss``, ``ev_crc32_error``, ``ev_overflow``,
       ``ev_word_written``, ``ev_frame_hits``, and ``tx_valid`` as ``ev_word_sent``)
     - ``reg_read_q`` and ``reg_addr_q`` of ``liu_lane_pair``, decoded in
       ``liu_pair_regs``
     - every cycle without an event or a clearing read of that counter
   * - top
     - ``event_increment`` of ``liu_top_regs``, any of its four bits
     - ``access_read``, ``access_clear`` and ``access_address`` of ``liu_top_regs``
     - every cycle without an event or a clearing read of that counter

Every source is a register or a decode of registers, so the enable is an OR of registered
signals. On the measured stream only the words-written and words-sent counters of each lane
and the top's row and rebuilt counters advance, so the counters hold in most cycles (see
`Expected gains`_).

The gate is placed inside ``liu_counter`` and takes the inverse of the module's ``rst_n``
as its reset input, so the gate and the value register always see one reset. The ``rst_n``
port of ``liu_counter`` must therefore come from a register, not from a port. In a
partition it is ``local_rst_n`` of ``liu_pair_regs``, the copy that the ``MF_LEN`` and
read-data gates already take, which now also drives the 20 counter gates and the reset of
their 640 flops. At the top it is ``top_rst_n``, as in release 1.0.1. A partition's
counters therefore enter and leave reset one cycle after ``rst_n``, as described under
`Gate resets`_.

Free-running registers
~~~~~~~~~~~~~~~~~~~~~~

These registers stay on the free clock, with their enables and resets as in release 1.0.1.

.. list-table::
   :header-rows: 1

   * - Kind
     - Registers
   * - events
     - ``event_increment``, every ``ev_*`` pulse
   * - alignment
     - ``liu_align_ctrl``, the channel push, epoch, lock and overflow stages, ``align_*``,
       ``u_control`` of every channel, the partition's ``aln_*`` registers and ``epoch``,
       the FIFO's pointers, count, ``waiting``, ``writing``, ``read_pending``, ``row_valid``
   * - running state
     - ``carried``, ``start_pending``, ``data_pending``, the rule-mode state, the CRC32
       registers and ``armed``, the descrambler and scrambler states, the running disparity,
       block and metaframe lock with their counts, the framing rules' ``armed`` and
       ``remaining``, the delay line's pointers and ``received``
   * - valid flags and marks
     - the valid flag of every stage (``t1_valid`` to ``t5_valid``, ``out_valid``,
       ``stage_valid``, ``plain_valid``, ``change_valid`` and the others), ``t1_gate_enable``,
       ``t1_start`` to ``t3_start``, ``frame_start``, ``word_in_lock``, ``sync_row``,
       ``sync_lanes``
   * - rule commit
     - ``t2_commit``, ``t2_mode``, ``t2_nth``, ``t3_mode``, ``t3_period_last``,
       ``t3_divisor``, ``rule_commit``, ``frame_commit``
   * - resets
     - ``liu_reset_sync``, ``core_rst_stage_n``, ``top_rst_n``, the reset channel stages,
       every ``local_rst_n``
   * - ports
     - ``row_in_q``, ``tx_data``, the port strobes ``reg_write_q``, ``reg_read_q``,
       ``aln_restart_q``, ``aln_read_q``
   * - configuration clock
     - every ``clk_cfg`` register

Gate resets
~~~~~~~~~~~

``liu_clock_gate`` ORs its reset input into the enable, so that registers with a
synchronous reset sample it behind a closed gate (design review, row R7). In a partition the
domain reset is the ``rst_n`` port, which arrives 300 ps after the edge and fans out to every
register. The gate cost estimate of run 14 puts it about 39 ps short as the enable of a
leaf gate, and about 108 ps short at the height of the gates in place. The new gates
therefore take their reset as follows.

.. list-table::
   :header-rows: 1

   * - Gates
     - Reset input
     - Reset of the registers behind the gate
   * - flag memories of ``liu_tx_delay`` and ``liu_rx_align_fifo``
     - tied low
     - none, as today
   * - every other new gate of the partition
     - ``~local_rst_n`` of the module that holds the gate
     - ``local_rst_n`` in place of ``rst_n``, where they have a reset
   * - counters of ``liu_pair_regs``
     - ``~local_rst_n`` of ``liu_pair_regs``, through the ``rst_n`` port of ``liu_counter``
     - the same ``local_rst_n``
   * - read data of ``liu_pair_regs``
     - ``~local_rst_n`` of ``liu_pair_regs``
     - ``rst_n``, as today
   * - every new gate of the top
     - ``~top_rst_n``, the top's reset (``rst_core_n`` in ``liu_cfg_cdc``)
     - the same ``top_rst_n``, as today
   * - gates in place
     - as in release 1.0.1
     - as in release 1.0.1

``local_rst_n`` is one flop in each module that holds new gates, placed beside them. It
samples ``rst_n`` in every cycle on the free clock and has no reset of its own. Its gates and
their registers take the same copy, so a gate is open in exactly the cycles in which its
registers see reset. A gate opened by a delayed copy while its registers still read the
undelayed ``rst_n`` would be open in the first cycle after ``rst_n`` has risen, and its
registers would load once then, whatever their enable. A scrambler state, for example, would
advance without a word. Gates over registers without a reset open in reset as well, so
those registers load in reset as they do today.

The registers behind these gates enter and leave reset one cycle after the rest of the
partition. A reset lasts at least 8 cycles, so they still see at least 8 cycles of it. In
the first cycle after ``rst_n`` rises, every valid flag and strobe that enables these groups
still holds its reset value, so no word or write reaches a group that is still in reset. The
top's gates need no copy, because ``top_rst_n`` is a register of the top and not a port, and
the 20 gates in place meet their enables with it (58.7 to 167.3 ps of slack in run 14).

``reg_rdata`` keeps ``rst_n``, because the port must be zero whenever ``reg_rvalid`` is low.
On ``local_rst_n`` it would still load the answer to a read of the cycle before a reset, one
cycle after ``reg_rvalid`` has been cleared. Its gate is open in every cycle in which it can
hold an answer (``access_read`` or ``reg_rvalid``), so it takes the reset of the first cycle
whenever it is not already zero. The gate is also open in the first cycle after ``rst_n``
rises, and the register then loads the zero of a cycle without a read, as it did on the free
clock.

``tx_data`` keeps ``rst_n`` and stays under its multiplexer on the free clock. The reset
testbench reads the transmit ports as 0 from the fifth clock edge after ``rst_core_n``
falls. That is the edge at which the partition's registers first sample ``rst_n`` low, after
the two synchroniser flops, the common stage and the channel stage, and a registered copy
would reset ``tx_data`` one edge later.

Gates in scan shift
~~~~~~~~~~~~~~~~~~~

Every new gate takes ``scan_en`` on its SE pin through ``liu_clock_gate``, so every gate is
open in the shift mode and every flop shifts. The scan flush through every chain therefore
covers the gated registers, and the ``local_rst_n`` flops and ``t1_gate_enable`` are scan
flops on the chains like any other. Gated and free registers on one chain are timed in the
shift mode by sign-off, as the gates in place are.

Names kept
~~~~~~~~~~

The reset testbench and the alignment assertions read internal names, so these names keep
their meaning in release 1.1. Seven of them come to lie behind new gates (``sync_word``,
``state_word``, ``state_mismatch``, ``bit_offset``, ``metaframe_length`` and the
``counter_value`` of both register blocks). Those of the partition are reset through
``local_rst_n``, the top's counters through ``top_rst_n``, and all of them hold their reset
values by the time the testbench first reads them. Only the transmit and configuration ports
are read during reset.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Scope
     - Names read
   * - ``liu_top``, reset and alignment
     - ``u_core_reset.rst_n``, ``u_cfg_reset.rst_n``, ``core_rst_stage_n``, ``top_rst_n``,
       ``pair_rst_n``, ``u_align`` (``active``, ``aligned``, ``current_epoch``, ``pending``,
       ``first``, ``armed``, ``holdoff``, ``started``, ``filled``, ``mark``, ``arm``,
       ``miss[0]`` to ``miss[11]``, ``ev_alignment_loss``, ``ev_alignment_start``),
       ``aln_restart``, ``aln_read``, ``row_start``, ``aligned``, ``lanes_started``,
       ``align_enable``, ``align_restart_request``, ``channel_push``, ``channel_epoch``,
       ``channel_lock``, ``channel_overflow``, ``align_push``, ``align_epoch``,
       ``align_lock``, ``align_overflow``
   * - ``liu_top``, row engine
     - ``row_valid``, ``u_row_engine.t1_valid`` to ``t5_valid``, ``engine_valid``,
       ``pair_row_in_valid``, ``ev_crc24_errors``, ``ev_closers_exceeded``, ``ev_rule_hits``,
       ``ev_rebuilt``, ``ev_row``, ``sync_row``, ``sync_lanes``
   * - ``liu_top``, register path and registers
     - ``transaction_start``, ``transaction_done``, ``u_reg_master`` (``waiting``,
       ``wait_count``, ``expected``, ``answer_valid_q``), ``reg_sel``, ``reg_write``,
       ``reg_read``, ``top_sel``, ``top_rvalid``, ``reg_rvalid``, ``pair_restart``,
       ``pair_read``, ``pair_reg_sel``, ``pair_reg_write``, ``pair_reg_read``,
       ``rule_match_mask``, ``rule_match_value``, ``rule_lane_mask``, ``rule_xor_mask``,
       ``rule_mode``, ``rule_nth``, ``rule_commit``, ``rule_armed``, ``rule_term``,
       ``u_top_regs.counter_value[0]`` to ``[9]``
   * - ``liu_top``, crossing and stream
     - ``u_cfg_cdc`` (``core_down``, ``core_seen``, ``core_up``, ``cfg_down_sync``,
       ``cfg_seen_sync``, ``request_sync``, ``acknowledge_toggle``, ``core_state``,
       ``core_confirm_count``, ``core_dropped``, ``cfg_down``, ``cfg_seen``, ``cfg_up``,
       ``core_down_sync``, ``core_seen_sync``, ``acknowledge_sync``, ``request_toggle``,
       ``cfg_state``, ``cfg_confirm_count``, ``response_valid``), ``link_up``,
       ``request_ready``, ``request_valid``, ``u_cfg_stream`` (``state``, ``words``,
       ``cut``, ``index``)
   * - ``u_pair0`` to ``u_pair5``
     - ``rx_valid_q``, ``row_in_valid_q``, ``aln_restart_q``, ``aln_read_q``,
       ``reg_write_q``, ``reg_read_q``, ``epoch``, ``aln_push``, ``aln_epoch``, ``aln_lock``,
       ``aln_overflow``, ``row_out_valid``, ``reg_rvalid``, ``tx_a_valid``, ``tx_b_valid``,
       ``tx_delay_write``, and for each slot ``metaframe_length``, ``tx_delay``,
       ``frame_mask``, ``frame_value``, ``frame_overwrite``, ``frame_header_flip``,
       ``frame_mode``, ``frame_nth``, ``frame_commit``, ``frame_armed``,
       ``u_regs.g_slot[slot].counter_value``
   * - ``g_lane[slot].u_rx``
     - ``block_lock``, ``bit_offset``, ``aligned_valid``, ``aligned_lock_loss``,
       ``plain_valid``, ``plain_lock_loss``, ``sync_word``, ``state_word``,
       ``state_mismatch``, ``next_in_lock``, ``metaframe_lock``, ``lane_valid``,
       ``frame_start``, ``word_in_lock``, ``ev_invalid_header``, ``ev_block_lock_loss``,
       ``ev_metaframe_lock_loss``, ``ev_crc32_error``, ``u_block_lock`` (``good_count``,
       ``window_count``, ``invalid_count``), ``u_metaframe`` (``sync_found``,
       ``until_sync``, ``good_sync_count``, ``bad_sync_count``, ``bad_state_count``),
       ``u_crc32.armed``, ``u_align_fifo`` (``waiting``, ``writing``, ``write_pointer``,
       ``read_pointer``, ``unread_count``, ``empty``, ``full``, ``read_pending``,
       ``row_valid``, ``aln_push``, ``aln_overflow``)
   * - ``g_lane[slot].u_tx``
     - ``delayed_valid``, ``framed_valid``, ``checked_valid``, ``scrambled_valid``,
       ``line_valid``, ``frame_armed``, ``ev_word_sent``, ``ev_frame_hits``, ``u_delay``
       (``write_pointer``, ``read_pointer``, ``received``, ``filled``, ``stage_valid``,
       ``stage_memory``, ``stage_filler``), ``u_crc32.crc``,
       ``u_scrambler.scrambler_state``, ``u_disparity.running``
   * - top ports
     - ``tx_lane0_data`` to ``tx_lane11_data`` and their valids, read as 0 during reset,
       the ``cfg_out`` and ``cfg_in_tready`` ports, ``scan_out``
   * - alignment assertions
     - modules ``liu_rx_align_fifo`` (``clk``, ``rst_n``, ``aln_restart``, ``aln_read``,
       ``write_pointer``, ``read_pointer``, ``unread_count``) and ``liu_align_ctrl``
       (``clk``, ``aln_restart``, ``aln_read``), bound by module name

The ``clk`` and ``rst_n`` ports of both bound modules stay the free clock and the partition
or top reset, and a gated clock inside them takes a new name. The instance names of the
units also stay, so that the power tables of release 1.1 compare with those of release 1.0.1
unit by unit, and the flag memories and valid registers keep the names that the gate cost
report reads.

Gated clock tree and sizing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers of each gate form leaf clusters of their own, and the tree is balanced through
the gates, so that gated and free registers that talk to each other see the same arrival.
The partition's insertion is brought back towards the planned 150 ps. Its registers are
clocked 214.9 ps after its pin on average at SS in the layout of run 8, which release 1.0.1
keeps, and the top balances its registers to that (about 480 ps in the row engine, run 14),
so a shorter partition tree also takes balancing delay out of the top. Once timing is met,
the routed repair's power recovery downsizes cells on paths with slack, keeping the setup
margin at SS, the 320 ps slew limit and the partition's area window. The skew between gated
and free branches and the hold buffers that it calls for are the costs to watch.

Expected gains
~~~~~~~~~~~~~~

The gains of the gates are estimates from the power tables of runs 12 and 14. Each group's
flops are taken at the mean clock-pin power of their class and unit in those tables, times
the share of stream cycles in which the enable is low, less about 0.4 uW for each gate. The
tree buffers that stop below a gate are not counted.

.. list-table:: Estimated gains on the measured stream
   :header-rows: 1

   * - Group
     - Level
     - Gain (mW)
   * - framing flag memories
     - partition
     - 1.4
   * - data stages of the lanes
     - partition
     - 1.0 to 1.1
   * - read data
     - partition
     - 0.15
   * - hunting offset and ``MF_LEN``
     - partition
     - 0.25
   * - row engine stages
     - top
     - 2.8
   * - register bus and read data
     - top
     - 1.3
   * - configuration path
     - top
     - 0.4
   * - event counters
     - partition
     - 0.7
   * - event counters
     - top
     - 0.3

The counters are taken at the mean of their units in those tables, 1.34 uW a flop for the
lane registers of a partition and 1.13 uW for the top's registers, and hold in 85.1% and
85.8% of the window's cycles. Their 640 flops a partition then keep about 0.13 mW of
0.86 mW, and the top's 320 about 0.05 mW of 0.36 mW.

The gates save about 3.7 mW a partition and 4.8 mW at the top, 27.0 mW over the unit. The
partition needs 4.4 mW and the unit 32.3 mW, so the rest must come from the gated clock tree
(0.5 to 2 mW a level) and the downsizing (0.2 to 0.5 mW a level). Each measure is therefore
judged on the placed, clock-tree-built partition before routing.

Floorplan
---------

The unit is a strip of 770.904 x 158.76 um, about five times as long as it is high, between the
receive PHY on the south and the transmit PHY on the north. Lane ports follow each PHY's
lane order, and configuration and scan enter and leave at the west end.

.. list-table:: Regions, west to east
   :header-rows: 1

   * - Region
     - Width (um)
     - Contents
   * - configuration
     - at most 12
     - stream logic, crossing, register master, ``clk_cfg``, ``scan_en``, ``scan_in`` and
       ``scan_out[8]``
   * - pairs 0, 1, 2 (R0)
     - 100.872 each
     - lanes 0 to 5
   * - row engine
     - 110.4
     - row engine, alignment controller, top registers
   * - pairs 3, 4, 5 (MY)
     - 100.872 each
     - lanes 6 to 11
   * - channels between neighbours
     - 8.4
     - row-bus, register-bus and reset pipeline flops, scan links, port buffers

The row-engine region is sized from the first synthesis at about the partitions' density,
with room for the late library update. Partitions stand about 4 um from the south and north
die edges, which leaves room for the port buffers. Each lane's ports lie on the die edge
directly south and north of its slot.

Partition
~~~~~~~~~

A partition is 100.872 x 150.12 um (derived under Power, threshold voltage and area). Its floorplan follows each lane from south to north. The
receive logic lies along the south edge above the lane's pins, the FIFO SRAM stands in the
lane's south-west corner and the delay SRAM in its north-west corner. Both SRAMs are placed
against the core edge in orientation MY, so that their pins (on the left edge in R0) face
east into the lane's logic. Each SRAM's edge lies on the nearest M4 track inside the core
(a multiple of 48 nm), because pins half a track off cannot be reached by the router. The middle band is kept free of macros, so both lanes reach the
row-bus pins on the east edge with straight M2 and M4 routes. About five hold buffers per
SRAM input must fit beside its pin edge. The write masks are tied high, which takes their
pins off that count.

.. list-table:: Partition pins (R0)
   :header-rows: 1

   * - Edge
     - Pins
   * - south
     - ``rx_a_*`` over slot A, ``rx_b_*`` over slot B, east of the FIFO SRAM
   * - north
     - ``tx_a_*`` over slot A, ``tx_b_*`` over slot B, east of the delay SRAM
   * - east, south to north
     - ``aln_*`` and scan, ``row_out_*``, ``clk_core`` and ``rst_n`` at mid-height,
       ``row_in_*``, register bus

Row bus
~~~~~~~

The row bus carries twelve 67-bit words each way between every partition and the row
engine, up to half the strip's length. It runs on M6 over the inner partitions, at most
about 200 um from pair 0 to the row engine. The alignment start must reach all 12 FIFOs in
the same cycle, so the read and restart broadcasts have equal depth to every partition.

Clock tree
~~~~~~~~~~

The ``clk_core`` pin is at the centre of the south edge. A trunk of placed buffers runs
along the strip's middle row, where every partition's clock pin lies, under a rule of double
width and spacing. Each partition pin is three buffers from the clock pin. The top's
registers form five branches, one beside the pins of pairs 0, 1, 4 and 5 and one at the
root for the row engine, and each register belongs to the branch whose tap is nearest. Each
partition builds its own tree, with about 150 ps of insertion at SS. The top balances its
own registers to the partitions' pin latency plus that internal latency, so that registers
talking across a boundary see the same arrival within about 30 ps.

Power grid
~~~~~~~~~~

A partition routes M1 to M5 and carries its grid on M1 and M2 rails and M5 straps, which
are its power pins. The top routes M1 to M7. M8 and M9 carry only power over the whole strip
and join the partitions through M6 and M7 straps. The chip feeds the unit from flip-chip
bumps on a 40 um pitch with VDD and VSS alternating, and each bump's 16 um pad on the M9
straps is a power source of the top.

Each SRAM counts as exactly 1.5 mW. The ``fakeregfile`` Liberty carries internal power of
several times that figure, so the flow and sign-off read a build-time copy of each SRAM
Liberty with its power groups removed and its timing unchanged, and add 1.5 mW per
instance.

Sizes and margins
-----------------

Row loop
~~~~~~~~

The loop from a partition's aligned-row output register back to its row input register may
take at most 8 core cycles. The RTL uses seven register stages and leaves one spare.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Where
   * - 0
     - ``row_word`` of ``liu_rx_align_fifo`` (``row_out_a``, ``row_out_b``)
     - partition
   * - 1
     - T1 ``t1_words``
     - top, row engine
   * - 2 to 5
     - T2 to T5
     - top, row engine
   * - 6
     - T6 ``out_words`` (``row_in_a``, ``row_in_b`` of every partition)
     - top, row engine
   * - 7
     - ``row_in_q``
     - partition
   * - 8
     - spare, for a wire stage in a channel if placement needs it
     -

The cycle into T1 and the cycle out of T6 each carry the row-bus route.

Row-bus wire
~~~~~~~~~~~~

At the platform's M6 figures of about 12 ohm and 0.18 fF per um, a 200 um route has about
2.4 kohm and 35 fF, an RC product of 84 ps and a distributed delay of about 32 ps. With its
driver and one repeater, the route takes about 100 ps. A partition keeps 200 ps of the
cycle at its row-bus pins, which leaves the top 911 - 200 = 711 ps for the route, its
buffers and the logic before T1, so one register stage carries the wire.

Ports
~~~~~

A register-to-register path has 941 - 30 = 911 ps before derates.

* PHY ports have 330 ps outside the unit, which leaves 581 ps at the top. The top's port
  buffer and the route of about 4 um to the partition's pins take about 30 ps, so the
  partition keeps about 550 ps for its first receive register or its last transmit
  register.
* The configuration ports have 1.6 ns outside at 3.2 ns, which leaves 1.5 ns inside after
  the 100 ps of uncertainty.

The per-port figures, derates and the reset and scan budgets are in :doc:`budgets`.

Power, threshold voltage and area
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Derivation
   * - static IR drop
     - 3% per rail
     - 0.5% inside a partition and 2.5% in the top, because the drops of the levels add.
       A partition fed over its M5 straps drops about 0.2%, and the top at 40 um bump pitch
       needs about 2.1% with feeds as wide as the pads.
   * - SLVT cells
     - at most 28% of cells at each level
     - counted per level on the placed design
   * - partition utilisation
     - 54% on the routed layout
     - standard cells with taps, without fill and decap, plus macros, over the core
   * - partition core
     - about 7,900 um2
     - see below

The partition's utilisation is held on the routed layout, so the core is sized for the hold
buffers, clock tree, repair and taps that layout adds. The floorplan takes the synthesized
cell area, adds the growth from plain flops to scan flops and the growth that layout adds,
adds the macros and divides by 0.54. The four SRAMs take 2 x 234 + 2 x 281 = 1,030 um2
(``fakeregfile_64x64`` is 8.36 x 28.0 um and ``fakeregfile_128x64`` 8.36 x 33.6 um). At
the plan's 7,900 um2 of core, 54% would have left about 3,240 um2 for standard cells,
but the first synthesis (run 1 in the run records) gave 5,812 um2 of cells for a partition.

The layout growth was first taken as 15%, which gave a die of 106.92 x 150.12 um. The
first routed partition (run 4 in the run records) held 6,722 um2 of cells against 6,373
um2 synthesized with scan flops, 5.5% more, and 50.0% utilisation, and the partition of run
5 was routed at 54.0% on the outline that this growth gave. Run 6 adds delay cells in front
of the register pins that hold repair leaves under its margin, and its first partition
reached 54.6% at global route, so the growth is now 7.5%. The outline is a die of 100.872 x
150.12 um and a core of 98.712 x 147.96 um (14,605 um2), with the width on the 0.432 um grid
of the top, and run 6's partition was routed at 53.9% on it. With six such partitions, the
row-engine region of 110.376 um and four channels of 8.424 um, the top's die is 770.904 x
158.76 um (4.86 to 1), with its core of 768.744 x 156.6 um inside the 1.08 um margin on each
side.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 3d87820. After it, an RTL change needs a reason from a report,
a review or a failing test, written in its commit message.

Cell counts
~~~~~~~~~~~

The planned sizes, 20,000 cells for a partition and 17,000 for the top, are corrected from
the first synthesis. Nothing was padded and no function was cut. ``CLOSERS_PER_ROW`` does
not change the count, so it stays at 3. The top's count fell after the row engine was
reduced in run 2, with the same function.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized (run 2)
   * - partition ``liu_lane_pair``
     - 20,000
     - 44,501
   * - top ``liu_top``, own cells
     - 17,000
     - 48,735
   * - whole unit, six partitions and the top
     - 137,000
     - 315,741

The receive lane takes 7,394 cells, the transmit lane 8,816 and the lane registers with
their 20 counters 11,415 in each partition. In the top, the row engine takes 33,400
cells and the top registers 8,265.
