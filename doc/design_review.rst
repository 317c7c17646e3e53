Design review
=============

The plan was reviewed before design work, against the requirements alone, by working
ordinary operation, limits, errors, mode changes and the budgets through it. Each row
gives the failing case that was shown, its severity, the fix now in the plan, and the
test or run that covers it today. A cell that reads "open" names work that has not been
done yet. All twelve bench runs pass at both levels.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pushes sent just before ``aln_restart`` reaches a partition arrive at the top
       after it cleared its counts, are taken as Sync pushes, and the top reads flushed,
       empty FIFOs.
     - serious
     - An epoch bit, toggled by every restart, travels with the pushes and only pushes
       of the current epoch count. Restart and read pass equal register stages.
     - Murphi models of the alignment protocol (``make model``); bench runs
       ``test=align`` and ``test=skew_max``; alignment assertions
       (``scripts/align_assert.sh``) in every bench run, with the case of stale pushes
       counted (``tests/cases/align_empty_read``).
   * - R2
     - At an alignment start the burst in progress began before the Sync row, so its
       closer would be rebuilt from a state that never saw its start.
     - serious
     - The first control word after an alignment start keeps its received CRC24 with
       its rule term and flips, and its feed-forward value sets the running state.
     - Bench run ``test=closers`` (restart in mid-burst).
   * - R3
     - A framing word could only be flipped, so a fixed Scrambler State value or a
       forced Diagnostic status could not be sent.
     - serious
     - Mask, value and a flip or overwrite choice for each framing word.
     - Bench run ``test=framing``.
   * - R4
     - Diagnostic flips before CRC32 insertion are lost, and a status flip after it
       gives an unprogrammed CRC32 error.
     - minor
     - Bits 63:32 change before the CRC32 is computed, bits 31:0 after insertion.
     - Bench run ``test=framing``.
   * - R5
     - After a core reset the configuration side's request toggle survives and the
       cleared core side runs the held write again.
     - serious
     - The crossing has its own reset handshake; neither end acts on a toggle until
       both are out of reset and cleared.
     - Bench runs ``test=reset_core`` and ``test=reset_cfg``.
   * - R6
     - A command dropped by a core reset gets no response, so later responses pair with
       the wrong command, and a cut-off read leaves a packet without ``tlast``.
     - serious
     - Exactly one response for each accepted command. A cut-off command or response
       ends with a core-reset status and ``tlast``.
     - Bench run ``test=reset_core``.
   * - R7
     - Registers behind a closed clock gate never sample the synchronous reset, so
       rules stay on after a core reset.
     - serious
     - ``liu_clock_gate`` ORs its domain's synchronised reset into the enable.
     - Bench run ``test=reset_core``; four-state reset simulation (``scripts/reset_sim.sh``,
       in CI).
   * - R8
     - A row matched at T2 under the old rule can take the new rule's CRC flips at T6.
     - minor
     - The flips and the rule term travel with the word from T2.
     - Bench run ``test=rules``.
   * - R9
     - With 64 unread entries a read and a write in one cycle meet on one address
       without an overflow.
     - minor
     - A write that finds 64 unread entries is an overflow even with a read in the
       same cycle.
     - Bench run ``test=skew_max``.
   * - R10
     - A burst-ending word beyond the closers keeps a CRC24 that its rule has made
       wrong.
     - minor
     - Received CRC24 XOR the rule's mask term XOR its flips.
     - Bench run ``test=closers``.
   * - R11
     - Counted from one Burst Control word to the next, BurstShort lets four
       burst-ending words fall in one row.
     - minor
     - The specification carries 32 data bytes between control words at full rate
       (at most three burst-ending words in a row); R10 handles the rest.
     - Bench run ``test=closers``.
   * - R12
     - Output equals input only for an error-free input, because CRC24 and CRC32 are
       rebuilt.
     - minor
     - The invariant is stated for error-free input; received CRC errors are counted
       and replaced.
     - Bench run ``test=crc_errors``.
   * - R13
     - The top's row engine and rule matchers come to 26,000 to 30,000 cells against
       17,000 planned, and a 50 um region would be overfull.
     - serious
     - Row-engine region sized from the first synthesis (110.4 um), and the planned
       sizes corrected from its counts.
     - Cell tables of runs 1 and 2 in the run records; the specification's cell counts.
   * - R14
     - The SRAM Liberty carries several times the 1.5 mW that each SRAM is to count.
     - serious
     - Build-time Liberty copies without power groups; 1.5 mW added per instance.
     - Power check of the partition's sign-off, run 6 (21.9 mW with 1.5 mW for each SRAM).
   * - R15
     - 54% utilisation at the floorplan grows to 57% to 63% after layout.
     - serious
     - 54% is held on the routed partition; the outline is fixed at RTL freeze.
     - Layout check of the routed partition, run 6 (53.88%) and run 10 (53.91%).
   * - R16
     - The IR share between the levels is uneven.
     - minor
     - 0.5% in a partition, 2.5% at the top, bump pads as the top's sources.
     - Sign-off drop of both levels after the kit update, run 10 (partition VDD 0.473%,
       VSS 0.358%; top VDD 1.443%, VSS 1.729%, from the bump points).

Second review
-------------

A second reading of the plan against the requirements gave four more cases. Each was
turned into a bench test or a model run on the design as it stood, and the design was
changed where the case held.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Two loss causes a few cycles apart toggle the one-bit epoch twice, so a push
       written before the first flush matches again and is counted, and the top reads a
       FIFO that is empty.
     - serious
     - None needed in the RTL: the 16-cycle holdoff keeps restarts apart by more than the
       broadcast and status stages, and a cause in the holdoff waits. The least holdoff
       is now derived with the FIFO's push register (6 cycles).
     - Murphi models with overlapping loss causes (counterexample C9 with the holdoff
       off); bench run ``test=align``.
   * - S2
     - One bit error in a Scrambler State word loads a wrong state into the descrambler
       and the transmit scrambler, and the lane's payload is wrong for a metaframe.
     - serious
     - In metaframe lock the descrambler runs on and only compares, and the forwarded
       Scrambler State word carries the running state, from which the transmit
       scrambler loads.
     - Bench run ``test=lock``.
   * - S3
     - A bit error in one lane's framing word makes a row with some framing words, which
       restarted the alignment and dropped a metaframe on every lane.
     - serious
     - Mixed rows pass. A Sync row has at least 7 Sync words, and a lane missing from
       three consecutive Sync rows restarts the alignment.
     - Bench run ``test=framing``; Murphi models.
   * - S4
     - After a configuration reset in mid-packet, a data beat that the processor still
       holds is decoded as a command header.
     - minor
     - ``rst_cfg_n`` is specified as the reset of both stream interfaces, so the
       processor's endpoints abandon partial packets with the unit. The RTL already
       started a new packet in each direction.
     - Bench run ``test=reset_cfg``.

Power recovery review
---------------------

A review read the plan of release 1.1 against the requirements, the RTL of release 1.0.1,
the locked testbench and the power tables of runs 12 and 14. It looked for faults between the
new clock gates and the existing design in operation, at resets and mode changes, and
against the budgets. The five cases below are fixed in the specification (section
*Power design*).
No RTL of release 1.1 exists yet and none of the covering runs has been made, so every row
is open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - An idle cycle passes T1 to T6 as an empty row, and ``carried`` in
       ``liu_crc24_state``, ``liu_rule_mode``, the event registers and ``sync_row`` read
       the stages without a valid. Once the stages hold, a data row followed by an idle
       cycle advances ``carried`` twice and the next rebuilt control word leaves with a
       wrong CRC24. Errors and rule hits are counted twice, an every-Nth rule steps twice
       and Sync misses are counted twice.
     - serious
     - Every reader of a stage other than the next stage takes the stage's valid before
       the stage is gated, ``liu_row_closers`` included, and ``sync_row`` stays on the free
       clock. For each reader the specification shows that an empty row leaves it
       unchanged in both forms.
     - Open: the locked workload and rule bench runs (``test=workload``,
       ``test=rules``) after the change, and the table of readers in the specification
       (section *Idle rows*).
   * - P2
     - A rule written in an idle cycle. A gated ``t2_commit`` loses the commit or repeats
       it after the next valid edge, so a once rule is never armed or is armed again after
       it fired. A free commit beside a gated ``t2_nth`` restarts the rule from the old
       period, and R8 fails.
     - serious
     - ``t2_commit``, ``t2_mode``, ``t2_nth`` and their T3 copies (``t3_mode``,
       ``t3_period_last``, ``t3_divisor``) stay on the free clock.
     - Open: the locked rule run (``test=rules``), which writes ``RULE_CTRL`` 14 times
       under traffic. The run does not force a write into a cycle without a row at T1, so
       its record is to say whether one fell there.
   * - P3
     - ``liu_clock_gate`` ORs the domain reset into the enable, and in a partition that is
       the ``rst_n`` port. As the enable of a leaf gate it misses by about 39 ps, and by
       108 ps at the height of the gates in place (run 14). A gate opened by a delayed
       copy while its registers read the undelayed port loads them once after reset ends.
     - serious
     - The flag-memory gates take no reset, because the words have no reset and are
       written before they are read. Every other new partition gate and its registers take
       one registered copy of ``rst_n`` (``local_rst_n``) from a flop beside them.
       ``tx_data`` keeps ``rst_n``, because the reset testbench reads it during reset.
     - Open: partition timing at SS on the placed database, the locked reset bench run
       (``test=reset_core``) and the four-state reset simulation
       (``scripts/reset_sim.sh``).
   * - P4
     - Valid gating saves clock-pin power only in the 17 idle cycles of 67, at most
       1.46 mW a partition and about 3 mW in the row engine, because the testbench changes
       lane data only in valid slots. The channel registers are the register bus and the
       alignment pulses, which have no row valid. At the low ends of the first estimates
       the unit would save 25.2 mW against the 32.3 mW that 15% needs.
     - serious
     - Gains recosted from the per-register tables (10% to 21% of the unit, about 3.0 mW
       a partition and 4.5 mW at the top from the gates alone). The register bus is gated
       on the bus strobe, the alignment pulses stay free, and each measure is judged on the
       placed partition before routing.
     - Open: power of the placed, clock-tree-built partition on the measured stream
       against the target, and the power tables of the release run
       (``scripts/power_table.py``) against those of runs 12 and 14.
   * - P5
     - The layout check holds the routed partition at 54% on a frozen core, a window of
       7,814 to 7,959 um2 of cells and macros (about 7,870 um2 in release 1.0.1). 384 word
       gates add about 101 um2, and removed enable logic and downsizing take area away,
       which nothing may be added to replace.
     - serious
     - The flag memories are gated in blocks of eight words (48 gates, 12.6 um2), the
       registers held by the word valid keep their multiplexers, each measure's area is
       counted at the first synthesis, and the downsizing stops at the window's lower edge.
     - Open: the layout check (``scripts/check_layout.tcl``) on the routed partition.
