Interface specification
=======================

This document gives what is seen at the ports of ``liu_top`` and ``liu_lane_pair``: the
signals, their timing in cycles, the configuration packets and the register map. The
behaviour behind the ports is specified in :doc:`plan`. Cycle counts are in cycles of the
port's clock, and cycle 0 is the cycle in which the first signal named is high at the port.

Top ports
---------

Every ``liu_top`` port except the clocks and resets is synchronous to the clock named in the
table. An output takes its reset value within five cycles of its clock after the reset
input falls, because the reset passes a two-flop synchroniser and the reset pipeline, and
it keeps the value for as many cycles after the reset input rises.

.. list-table::
   :header-rows: 1
   :widths: 24 8 7 10 41 10

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Reset value
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 941 ps
     -
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low, at least 8 ``clk_core`` cycles with the clock running
     -
   * - ``clk_cfg``
     - in
     - 1
     -
     - configuration clock, 3.2 ns, asynchronous to ``clk_core``
     -
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - configuration reset, active low, at least 8 ``clk_cfg`` cycles with the clock
       running, and the reset of both configuration stream interfaces
     -
   * - ``rx_lane<N>_data``, N = 0 to 11
     - in
     - 67
     - ``clk_core``
     - raw 67 bits of lane N from the receive PHY, bit 66 first on the line, with no word
       alignment
     -
   * - ``rx_lane<N>_valid``
     - in
     - 1
     - ``clk_core``
     - ``rx_lane<N>_data`` holds new bits
     -
   * - ``tx_lane<N>_data``
     - out
     - 67
     - ``clk_core``
     - lane word of lane N to the transmit PHY
     - 0
   * - ``tx_lane<N>_valid``
     - out
     - 1
     - ``clk_core``
     - ``tx_lane<N>_data`` holds a new word
     - 0
   * - ``cfg_in_tdata``
     - in
     - 64
     - ``clk_cfg``
     - command packet word
     -
   * - ``cfg_in_tvalid``
     - in
     - 1
     - ``clk_cfg``
     - AXI4-Stream valid
     -
   * - ``cfg_in_tready``
     - out
     - 1
     - ``clk_cfg``
     - AXI4-Stream ready
     - 0
   * - ``cfg_in_tlast``
     - in
     - 1
     - ``clk_cfg``
     - last word of a command packet
     -
   * - ``cfg_out_tdata``
     - out
     - 64
     - ``clk_cfg``
     - response packet word
     - 0
   * - ``cfg_out_tvalid``
     - out
     - 1
     - ``clk_cfg``
     - AXI4-Stream valid
     - 0
   * - ``cfg_out_tready``
     - in
     - 1
     - ``clk_cfg``
     - AXI4-Stream ready
     -
   * - ``cfg_out_tlast``
     - out
     - 1
     - ``clk_cfg``
     - last word of a response packet
     - 0
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, low in operation
     -
   * - ``scan_in[7:0]``
     - in
     - 8
     - ``clk_core``
     - scan chains 0 to 7, through pairs 0 to 5 and then the top's own flops
     -
   * - ``scan_in[8]``
     - in
     - 1
     - ``clk_cfg``
     - scan chain of the ``clk_cfg`` flops
     -
   * - ``scan_out[8:0]``
     - out
     - 9
     - as ``scan_in``
     - last flop of each chain
     - not specified

``clk_core`` and ``rst_core_n`` enter at the centre of the south edge. The receive lanes
enter on the south edge and the transmit lanes leave on the north edge in lane order.
``clk_cfg``, ``rst_cfg_n``, the configuration stream and the scan ports are on the west
edge.

Partition ports
---------------

Every ``liu_lane_pair`` port is synchronous to ``clk_core``. Every output is driven by a
register, and every input except ``clk_core``, ``rst_n`` and the scan ports is captured in a
register first. Index 0 of a two-bit bus belongs to slot A and index 1 to slot B.

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 53 10

   * - Port
     - Dir
     - Width
     - Meaning
     - Reset value
   * - ``clk_core``
     - in
     - 1
     - core clock
     -
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's reset pipeline
     -
   * - ``rx_a_data``, ``rx_b_data``
     - in
     - 67
     - raw bits of the slot's lane from the receive PHY
     -
   * - ``rx_a_valid``, ``rx_b_valid``
     - in
     - 1
     - the raw bits are new
     -
   * - ``tx_a_data``, ``tx_b_data``
     - out
     - 67
     - lane word to the transmit PHY
     - 0
   * - ``tx_a_valid``, ``tx_b_valid``
     - out
     - 1
     - the lane word is new
     - 0
   * - ``row_out_a``, ``row_out_b``
     - out
     - 67
     - aligned row word of the slot, row format
     - 0
   * - ``row_out_valid``
     - out
     - 1
     - ``row_out_a`` and ``row_out_b`` hold the answer to an ``aln_read``
     - 0
   * - ``row_in_a``, ``row_in_b``
     - in
     - 67
     - row word from the row engine, row format
     -
   * - ``row_in_valid``
     - in
     - 1
     - ``row_in_a`` and ``row_in_b`` hold a row word
     -
   * - ``aln_push[1:0]``
     - out
     - 2
     - one FIFO write of the slot, a one-cycle pulse
     - 0
   * - ``aln_epoch``
     - out
     - 1
     - the partition's epoch at the time of the writes on ``aln_push``
     - 0
   * - ``aln_lock[1:0]``
     - out
     - 2
     - metaframe lock of the slot, a level
     - 0
   * - ``aln_overflow[1:0]``
     - out
     - 2
     - a FIFO overflow of the slot, a one-cycle pulse
     - 0
   * - ``aln_restart``
     - in
     - 1
     - flush both FIFOs and toggle the epoch, a one-cycle pulse
     -
   * - ``aln_read``
     - in
     - 1
     - read one word from both FIFOs, a one-cycle pulse
     -
   * - ``reg_sel``
     - in
     - 1
     - the register request is for this partition
     -
   * - ``reg_write``
     - in
     - 1
     - register write request
     -
   * - ``reg_read``
     - in
     - 1
     - register read request
     -
   * - ``reg_addr[11:0]``
     - in
     - 12
     - bit 11 clear after read, bits 10:9 zero, bit 8 slot (0 A, 1 B), bits 7:0 register
       index r
     -
   * - ``reg_wdata[63:0]``
     - in
     - 64
     - write data
     -
   * - ``reg_rdata[63:0]``
     - out
     - 64
     - read data, zero when ``reg_rvalid`` is low
     - 0
   * - ``reg_rvalid``
     - out
     - 1
     - answer to a read, a one-cycle pulse
     - 0
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
     -
   * - ``scan_in[7:0]``
     - in
     - 8
     - scan chains 0 to 7
     -
   * - ``scan_out[7:0]``
     - out
     - 8
     - last flop of each chain
     - not specified

Lanes and slots
~~~~~~~~~~~~~~~

Pairs 3 to 5 are mirrored, so their slot A holds the odd lane.

.. list-table::
   :header-rows: 1

   * - Pair
     - Slot A
     - Slot B
   * - 0
     - lane 0
     - lane 1
   * - 1
     - lane 2
     - lane 3
   * - 2
     - lane 4
     - lane 5
   * - 3
     - lane 7
     - lane 6
   * - 4
     - lane 9
     - lane 8
   * - 5
     - lane 11
     - lane 10

Lane ports
----------

Receive
~~~~~~~

Each receive lane's valid is high on at most 50 of every 67 cycles. The lanes are
independent of one another, and in normal operation they share one pattern, possibly with
different phases. A raw word is taken in every cycle in which its valid is high and
ignored otherwise, and words presented while the core is in reset are ignored. The word
boundary is found by the unit, so a raw word may hold the end of one lane word and the start
of the next.

Transmit
~~~~~~~~

All 12 transmit lanes raise their valid in the same cycles, one cycle for each row that
the row engine passes, and each such cycle carries exactly one new lane word per lane. A
lane therefore sends as many words as rows were read, at most 50 in any 67 cycles while
the receive PHY keeps its rate. The valid is high for one cycle per word and the data is
held until the next word. The first row read after every alignment start is the row of
Sync words.

Partition timing
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event at a partition port (cycle 0)
     - Result at a port
     - Cycle
   * - valid raw word on ``rx_*`` that follows the raw word holding bit 66 of a lane
       word, when that lane word is written to the FIFO
     - ``aln_push`` pulse with ``aln_epoch``
     - 8
   * - ``aln_read``
     - ``row_out_valid`` with ``row_out_a`` and ``row_out_b``
     - 3
   * - ``aln_restart``
     - FIFOs flushed, a write due in cycle 1 is dropped
     - 1
   * - ``aln_restart``
     - ``aln_epoch`` shows the new epoch
     - 3
   * - ``row_in_valid``
     - ``tx_a_valid`` and ``tx_b_valid`` with their words
     - 10
   * - ``reg_sel`` with ``reg_read``
     - ``reg_rvalid`` with ``reg_rdata``
     - 2
   * - ``reg_sel`` with ``reg_write``
     - the register holds the new value
     - 2

``row_out_valid`` follows every ``aln_read``, including one that finds a FIFO empty, which
the alignment protocol never sends. ``aln_restart`` and ``aln_read`` are never high in the
same cycle, and ``reg_write`` and ``reg_read`` are never high together. A pulse on
``aln_push`` carries the epoch in force when its word was written. A word due in the cycle
after ``aln_restart`` is dropped, and later writes carry the new epoch.

Row loop
~~~~~~~~

In ``liu_top``, ``row_out`` of every partition enters the row engine's T1 register in the
next cycle, and T6 drives ``row_in`` of every partition directly. A row that leaves
``row_out`` in cycle 0 arrives at ``row_in`` in cycle 6 and at the transmit ports in cycle
16. ``aln_read`` and ``aln_restart`` reach every partition in the same cycle.

Configuration stream
--------------------

``cfg_in`` and ``cfg_out`` follow AXI4-Stream with 64-bit ``tdata``, no ``tkeep`` or
``tstrb``, and ``tlast`` at the end of each packet. A word moves in a cycle in which
``tvalid`` and ``tready`` are both high. The unit holds ``cfg_out_tdata`` and
``cfg_out_tlast`` while ``cfg_out_tvalid`` is high and ``cfg_out_tready`` low.
``rst_cfg_n`` is the reset of both interfaces, as ``ARESETn`` is for AXI4-Stream. The
control processor's master on ``cfg_in`` and its slave on ``cfg_out`` must be reset with
it, and they abandon any packet in progress.

* The unit takes one command at a time. ``cfg_in_tready`` goes low after the word with
  ``tlast`` and stays low until the last word of the response has been taken.
* Every accepted command gets exactly one response packet, in command order.
* A packet is taken in full, up to its ``tlast`` word, before it is checked.
* The time from a command to its response is not fixed, because it includes two crossings
  between the clocks. From the acceptance of the last command word to a valid response
  header it is 11 ``clk_cfg`` cycles for a write, 12 for a read of a top register and 13
  for a read of a lane register, and each of the two crossings may take one cycle more.
  A malformed packet is answered in 2 cycles, and a command with a bad address as a write.
* ``cfg_in_tready`` and ``cfg_out_tvalid`` are low during a configuration reset, from at
  most three ``clk_cfg`` cycles after ``rst_cfg_n`` falls. A word that moves before then
  belongs to the abandoned packet.
* After a configuration reset, the first word accepted on ``cfg_in`` is taken as a command
  header and the first word sent on ``cfg_out`` is a response header.
* ``cfg_in_tready`` is low while either clock domain is in reset and until the crossing's
  reset handshake has completed. The first transfer with ``cfg_in_tready`` high after a
  reset is accepted.

Command packets
~~~~~~~~~~~~~~~

.. list-table:: Command header
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - opcode
   * - 55:48
     - count - 1 (run length of a read)
   * - 47:41
     - zero
   * - 40
     - clear after read
   * - 39:32
     - tag, returned in the response
   * - 31:16
     - zero
   * - 15:0
     - address

.. list-table:: Commands
   :header-rows: 1

   * - Opcode
     - Command
     - Words
     - Rules
   * - ``8'h01``
     - register write
     - header, data
     - count - 1 is 0, clear is 0
   * - ``8'h02``
     - register read
     - header
     - reads count (1 to 256) registers at address, address + 1 and on. Clear is 0. The run
       must stay in its block, address[7:0] + count - 1 at most 255.
   * - ``8'h03``
     - counter read
     - header
     - count - 1 is 0. With clear set, the counter is cleared after it is read.

A packet that breaks a rule of its opcode, has another opcode, has another number of words
or has a non-zero reserved field is malformed.

Response packets
~~~~~~~~~~~~~~~~

.. list-table:: Response header
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - opcode, as received
   * - 55:48
     - count - 1, as received
   * - 47:40
     - status
   * - 39:32
     - tag, as received
   * - 31:16
     - zero
   * - 15:0
     - address, as received

.. list-table:: Status
   :header-rows: 1

   * - Status
     - Meaning
     - Effect of the command
   * - 0
     - OK
     - carried out
   * - 1
     - malformed
     - none
   * - 2
     - bad address
     - none
   * - 3
     - core reset
     - none remains after the reset

.. list-table:: Response packets
   :header-rows: 1

   * - Command and status
     - Packet
   * - write, status 0
     - header
   * - read, status 0
     - header, then count data words, one per register in address order
   * - counter read, status 0
     - header, then one data word
   * - any command, status 1 or 2
     - header
   * - any command cut off by a core reset before its response started
     - header with status 3
   * - read of two or more registers that fails after its response started (status 3 on a
       core reset, status 2 on a register that does not answer)
     - the words already sent, then one word formatted as a header with that status, with
       ``tlast``. The header of a read waits for its first data word, so the response to a
       single read is never cut.

A packet is checked for status 1 before its address is checked for status 2, and a
malformed packet gets status 1 even when a core reset falls within it. An address is bad
when it lies outside the lane blocks and the top block, or when a counter read names an
index below ``0x80``. A register that does not answer within 64 core cycles also gives
status 2, which a working unit never shows. A command whose register transactions all
finished before a core reset is answered normally. A configuration reset abandons any
packet in progress on either stream and sends no response for the command in flight.

Register map
------------

Addresses are 16 bits. Lane L (0 to 11) has the block at ``0x100`` x L (``0x0000`` to
``0x0BFF``) and the top has the block at ``0x1000``. Within a block, index r from ``0x00`` to
``0x7F`` holds registers and ``0x80`` to ``0xFF`` holds counters. An index that is not listed
reads 0 and ignores writes. A write to a read-only register or to a counter is ignored.
These accesses are answered with status 0.
Every register is 64 bits wide and bits not listed read 0. All registers and counters are
in ``clk_core`` and are reset by the core reset only.

Lane registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - r
     - Name
     - Access
     - Reset
     - Fields and effect
   * - ``0x00``
     - ``MF_LEN``
     - RW
     - 2048
     - [12:0] metaframe length in words. Every 13-bit value is stored, and 16 to 8191 are
       supported. A write takes effect at the next Sync position.
   * - ``0x01``
     - ``TX_DELAY``
     - RW
     - 0
     - [6:0] delay d of the transmit lane in words. Every write starts a new delay period,
       also when the value is unchanged.
   * - ``0x02``
     - ``RX_STATUS``
     - RO
     - 0
     - [0] block lock, [1] metaframe lock, [8:2] bit offset k
   * - ``0x10``
     - ``SYNC_MASK``
     - RW
     - 0
     - [63:0] shadow mask of the Sync rule
   * - ``0x11``
     - ``SYNC_VALUE``
     - RW
     - 0
     - [63:0] shadow value of the Sync rule
   * - ``0x12``
     - ``SYNC_CTRL``
     - RW
     - 0
     - control of the Sync rule, see below. A write copies the shadow mask and value into
       the active set.
   * - ``0x14`` to ``0x16``
     - ``SCRAMBLER_MASK``, ``SCRAMBLER_VALUE``, ``SCRAMBLER_CTRL``
     - RW
     - 0
     - the same for the Scrambler State rule
   * - ``0x18`` to ``0x1A``
     - ``DIAGNOSTIC_MASK``, ``DIAGNOSTIC_VALUE``, ``DIAGNOSTIC_CTRL``
     - RW
     - 0
     - the same for the Diagnostic rule

.. list-table:: Framing rule control (``SYNC_CTRL``, ``SCRAMBLER_CTRL``, ``DIAGNOSTIC_CTRL``)
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Meaning
   * - 1:0
     - mode
     - RW
     - 0 off, 1 every word of the kind, 2 once, 3 every Nth word of the kind
   * - 2
     - operation
     - RW
     - 0 flip (payload XOR mask), 1 overwrite (masked bits take the value)
   * - 5:4
     - header flip
     - RW
     - XORed onto bits 65:64 of a word the rule changes
   * - 8
     - armed
     - RO
     - set by every write of the register, cleared when a rule in once mode fires
   * - 31:16
     - N
     - RW
     - period of mode 3, where 0 and 1 act as 1

Reads of a mask or value register return the shadow value. Reads of a control register
return the active fields.

Lane counters
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - r
     - Counter
     - Counts
   * - ``0x80``
     - invalid headers
     - words in block lock with header ``00`` or ``11``
   * - ``0x81``
     - block lock losses
     - losses of block lock
   * - ``0x82``
     - metaframe lock losses
     - losses of metaframe lock, including those caused by a block lock loss
   * - ``0x83``
     - CRC32 errors
     - Diagnostic words whose CRC32 field is wrong, on metaframes seen from their Sync word
       in lock
   * - ``0x84``
     - FIFO overflows
     - writes refused by a full alignment FIFO
   * - ``0x85``
     - words received
     - words written to the alignment FIFO
   * - ``0x86``
     - words sent
     - words sent on the transmit lane, fillers included
   * - ``0x87``
     - Sync rule hits
     - words to which the Sync rule was applied, also when the word is left unchanged
   * - ``0x88``
     - Scrambler State rule hits
     - words to which the Scrambler State rule was applied, also when the word is left
       unchanged
   * - ``0x89``
     - Diagnostic rule hits
     - words to which the Diagnostic rule was applied, also when the word is left
       unchanged

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 10 56

   * - r
     - Name
     - Access
     - Reset
     - Fields and effect
   * - ``0x00``
     - ``ALIGN_CTRL``
     - RW
     - 1
     - [0] enable. [1] restart, write 1 to restart alignment, reads 0. Every write sets
       enable from bit 0, so a restart with alignment enabled is written as ``3``. With
       enable clear the controller is idle and issues no reads, and setting it again
       starts a restart. A write of 3 with enable clear starts one restart, which is not
       counted.
   * - ``0x01``
     - ``ALIGN_STATUS``
     - RO
     - 0
     - [0] aligned. [12:1] lanes started, bit 1 + L for lane L. Reads 0 while enable is
       clear.
   * - ``0x02``
     - ``ID``
     - RO
     - ``0x34C`` with three closers
     - [7:0] ``8'h4C``. [11:8] ``CLOSERS_PER_ROW``.
   * - ``0x10 + 8k``
     - ``MATCH_MASK`` of rule k
     - RW
     - 0
     - [63:24] shadow match mask
   * - ``0x11 + 8k``
     - ``MATCH_VALUE`` of rule k
     - RW
     - 0
     - [63:24] shadow match value
   * - ``0x12 + 8k``
     - ``LANE_MASK`` of rule k
     - RW
     - 0
     - [11:0] shadow lane mask, bit i for lane i
   * - ``0x13 + 8k``
     - ``XOR_MASK`` of rule k
     - RW
     - 0
     - [63:24] XORed onto the word, [23:0] XORed onto the CRC24 sent, shadow
   * - ``0x14 + 8k``
     - ``RULE_CTRL`` of rule k
     - RW
     - 0
     - [1:0] mode (0 off, 1 every match, 2 once, 3 every Nth match), [8] armed (RO, set by
       every write of the register, cleared when a rule in once mode is applied), [31:16]
       N, where 0 and 1 act as 1. A write copies the shadow fields into the active set.
   * - ``0x15 + 8k``
     - ``RULE_TERM`` of rule k
     - RO
     - 0
     - [23:0] CRC24 term of the active XOR mask, G of {XOR mask [63:24], 24 zeros}

Rules k = 0 to 3 occupy ``0x10`` to ``0x2F``. Reads of the shadow registers return the
shadow value, and reads of ``RULE_CTRL`` return the active fields. ``RULE_TERM`` follows the
active XOR mask, so it is 0 after reset and changes only with a ``RULE_CTRL`` write.

Top counters
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - r
     - Counter
     - Counts
   * - ``0x80``
     - alignment losses
     - restarts of an active alignment controller, one per restart, a written restart
       included. The first restart after a core reset or after enable is set is not
       counted. While one lane is out of lock, the other lanes' FIFOs overflow once per
       metaframe, 64 words after their Sync word, and each overflow counts.
   * - ``0x81``
     - alignment starts
     - entries into the aligned state
   * - ``0x82``
     - CRC24 errors
     - rebuilt control words with no rule applied whose received CRC24 was wrong
   * - ``0x83``
     - closers exceeded
     - burst-ending control words beyond the closers of their row
   * - ``0x84`` to ``0x87``
     - rule 0 to 3 hits
     - control words to which the rule was applied, also with a zero XOR mask
   * - ``0x88``
     - rows
     - rows passed by the row engine, rows of framing words included
   * - ``0x89``
     - rebuilt control words
     - control words whose CRC24 was rebuilt

Counters
~~~~~~~~

Every counter is 32 bits in bits 31:0 of its register, reads 0 after a core reset and
saturates at ``32'hFFFF_FFFF``. A counter may be read with the register read command, which
never clears it, or with the counter read command, which clears it when the clear bit is
set. A top counter can count up to 12 events in one cycle.

Register bus
~~~~~~~~~~~~

The register master drives one request at a time on the register bus, with ``reg_sel``
high for one partition for one cycle. The partition address is formed from the 16-bit
address of a lane as bit 11 the clear bit of a counter read, bit 8 the lane's slot and
bits 7:0 the index r. The top's own registers are reached inside ``liu_top``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - two commands
     - carried out one at a time in the order received. The second is not taken until the
       response to the first has been sent.
   * - register write, then a read of the same register
     - the read returns the written value
   * - counter clear and an event in the same cycle
     - the read returns the count before the clear, and the counter then holds the events
       of that cycle
   * - counter read while events occur
     - the value is the count at one cycle. Events after it are counted.
   * - rule write (``RULE_CTRL``) while rows pass
     - each row is matched, changed, flipped and counted entirely under the old set or
       entirely under the new set. The rows change from the old to the new set at one row,
       and the once state and Nth count restart at that row.
   * - framing rule write (``*_CTRL``) while framing words pass
     - each word is changed entirely under the old or the new set, and the change is at
       one word
   * - ``TX_DELAY`` write while words pass
     - the new period starts with one word. That word and the d - 1 after it are replaced
       by fillers, and unsent words of the old period are dropped. The lane keeps sending
       one word per row.
   * - ``MF_LEN`` write while the lane is in lock
     - the new length applies from the next Sync position
   * - ``ALIGN_CTRL`` restart while rows are read
     - every read sent before the restart is served and its row leaves on the transmit
       lanes. Alignment then starts again.
   * - ``aln_restart`` and ``aln_read`` in the same cycle at a partition
     - never sent by the controller. The partition serves the read from the FIFO contents
       before the flush.
   * - ``TX_DELAY`` write in the cycle in which a row word arrives at the lane
     - that word is the first word of the new period
   * - core reset during a command
     - exactly one response, as in the table of response packets
   * - configuration reset during a command
     - no response. A transaction that had already reached the core finishes there.
   * - words on ``rx_*`` during a core reset
     - ignored
   * - commands during a reset of either domain
     - not taken, ``cfg_in_tready`` is low

Reset
-----

.. list-table::
   :header-rows: 1

   * - Reset
     - Seen at the ports
   * - ``rst_core_n`` alone
     - transmit valids low and data 0. ``cfg_in_tready`` low until the crossing's handshake
       completes. The command in flight is answered with status 3. Afterwards every
       register and counter reads its reset value, the receive lanes hunt for block lock,
       and alignment starts when every lane has reached metaframe lock. The transmit lanes
       send only after alignment.
   * - ``rst_cfg_n`` alone
     - ``cfg_in_tready`` low and ``cfg_out_tvalid`` low until the handshake completes. Any
       packet in progress in either direction is abandoned. Traffic, registers and
       counters are not disturbed.

A reset must last at least 8 cycles of its clock with the clock running. A transfer in the
first cycle in which ``cfg_in_tready`` is high after a reset is accepted.
