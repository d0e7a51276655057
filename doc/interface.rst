Interface
=========

This document gives what is seen at the ports and registers of ``acq_top`` and of the
correlator partition ``acq_corr``. The bench is written from it, so every number that a
check needs is stated here once. Clock periods, reset behaviour and data formats are given
first, then the registers, then the cases where two requests meet on one resource.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``ref_clk``
     - in
     - 1
     - --
     - PLL reference, 25 MHz (40 ns). In ``shift`` it also clocks the core domain.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core and reference-clock domain reset, active low.
   * - ``fe_clk``
     - in
     - 1
     - --
     - Front-end sample clock, 20.46 MHz (48.876 ns).
   * - ``fe_rst_n``
     - in
     - 1
     - async
     - Capture domain reset, active low.
   * - ``fe_valid``
     - in
     - 1
     - ``fe_clk``
     - A sample is present on ``fe_i`` and ``fe_q``.
   * - ``fe_i``, ``fe_q``
     - in
     - 2 each
     - ``fe_clk``
     - Sample, sign and magnitude coded (see below).
   * - ``reg_clk``
     - in
     - 1
     - --
     - Register port clock, 250 MHz (4 ns).
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low.
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Access request, held until ``reg_ack``.
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - Byte address, bits 1:0 are ignored.
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - One-cycle pulse that ends an access.
   * - ``reg_err``
     - out
     - 1
     - ``reg_clk``
     - Valid with ``reg_ack``. The access had no effect.
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid with ``reg_ack`` (zero on a write or an error).
   * - ``irq``
     - out
     - 1
     - ``reg_clk``
     - Level interrupt, the OR of the enabled ``IRQ_STATUS`` bits.
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation. 1 bypasses the PLL and the reset synchronizers.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 22 each
     - see below
     - Scan chains. Chains 0 to 15 run through the partitions (chain 4k + j is chain j of
       ``u_corrk``), 16 to 18 through the top's core domain, 19 reference clock, 20 register
       port, 21 capture.

Samples are coded sign and magnitude, with bit 1 the sign and bit 0 the magnitude.

.. list-table::
   :header-rows: 1

   * - Code
     - Level
   * - ``2'b00``
     - +1
   * - ``2'b01``
     - +3
   * - ``2'b10``
     - -1
   * - ``2'b11``
     - -3

Register access
---------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable and holds
them until ``reg_ack`` is seen. ``reg_ack`` is high for exactly one ``reg_clk`` cycle, and
``reg_req`` must be low for at least one cycle before the next access. A write is complete
when it is acknowledged. A register in the core domain is reached through a four-phase
handshake, so an access takes 5 to 7 ``reg_clk`` cycles, and up to 8 with a core clock below
0.625 GHz. A PLL control register is in the reference clock domain and takes three to five
``ref_clk`` periods (120 to 200 ns).

An access completes with ``reg_err`` and has no effect when

* the register lies in the core or reference domain and ``rst_n`` is low, or the core is held
  in reset waiting for PLL lock,
* the address is not in the map, or
* a command conflicts with the state of the engine, or a value is out of range (see Conflicts).

Reads of unmapped bits return zero. Writes ignore unmapped bits, and a range check applies to the
field. Writes to read-only registers complete with ``reg_err``.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - register port
     - RO
     - 0x41435131
     - Constant.
   * - 0x004
     - ``PLL_CTRL``
     - reference
     - RW
     - 0x00005521
     - bit 0 ``enable``, bits 7:4 ``ref_div``, bits 15:8 ``fb_div``.
   * - 0x008
     - ``PLL_STATUS``
     - register port
     - RO
     - 0
     - bit 0 ``lock`` (synchronized into ``reg_clk``), bit 1 ``core_ready`` (the core is out of reset and, unless ``test_mode`` is 1, has lock, so core accesses can complete).
   * - 0x010
     - ``CTRL``
     - core
     - W
     - --
     - bit 0 ``capture_start``, bit 1 ``search_start``, bit 2 ``search_abort``. Reads zero.
   * - 0x014
     - ``STATUS``
     - core
     - RO
     - 0
     - bit 0 ``capturing``, bit 1 ``captured`` (the snapshot holds a complete capture),
       bit 2 ``capture_lost`` (the last capture was ended by a reset of the capture domain),
       bit 3 ``searching``, bit 4 ``search_done``, bit 5 ``search_aborted``.
   * - 0x018
     - ``CAPTURE_WORDS``
     - core
     - RW
     - 768
     - bits 9:0, words of 64 samples to capture, 1 to 768. Words past this count read as
       zero samples in a search.
   * - 0x01C
     - ``SEARCH_CFG``
     - core
     - RW
     - 0x00010010
     - bits 6:0 ``block`` (B, 1 to 64), bit 8 ``system`` (0 GPS P-code, 1 BeiDou B3I),
       bits 21:16 ``prn`` (GPS, 1 to 37).
   * - 0x020
     - ``B3I_G2``
     - core
     - RW
     - 0
     - bits 12:0, initial state of the B3I G2 register for the satellite. Bit 12 is stage 1 and
       bit 0 is stage 13, so the phase string of the B3I interface specification is written as a
       binary number (PRN 1 is 0x15FF), and bit 0 gives the first chip.
   * - 0x024
     - ``CODE_START_LO``
     - core
     - RW
     - 0
     - bits 31:0 of the reference start of window 0, in code samples (half chips).
   * - 0x028
     - ``CODE_START_HI``
     - core
     - RW
     - 0
     - bits 11:0 are bits 43:32 of the same.
   * - 0x02C
     - ``WINDOWS``
     - core
     - RW
     - 1
     - bits 15:0, code windows to search, 1 to 65535.
   * - 0x030
     - ``DOPPLER_FIRST``
     - core
     - RW
     - 0
     - NCO step of bin 0, signed, in cycles per sample times 2^32.
   * - 0x034
     - ``DOPPLER_SPACING``
     - core
     - RW
     - 0
     - NCO step between adjacent bins, signed.
   * - 0x038
     - ``DOPPLER_ROUNDS``
     - core
     - RW
     - 1
     - bits 7:0, rounds per window, 1 to 255. A round tests four bins, so a window has
       4 x rounds bins.
   * - 0x03C
     - ``RESULT_COUNT``
     - core
     - RO
     - 0
     - bits 8:0, unread results in the result ring (0 to 256).
   * - 0x040
     - ``RESULT_LO``
     - core
     - RO
     - 0
     - bits 31:0 of the oldest unread result. Does not advance the ring.
   * - 0x044
     - ``RESULT_HI``
     - core
     - RO
     - 0
     - bits 63:32 of the oldest unread result. Reading it frees the entry.
   * - 0x048
     - ``IRQ_ENABLE``
     - core
     - RW
     - 0
     - One enable per ``IRQ_STATUS`` bit.
   * - 0x04C
     - ``IRQ_STATUS``
     - core
     - RW1C
     - 0
     - bit 0 search done, bit 1 capture done, bit 2 capture lost, bit 3 result available
       (set when ``RESULT_COUNT`` becomes non-zero).
   * - 0x050
     - ``HYPOTHESES``
     - core
     - RO
     - 0
     - bits 23:0, results written since the last ``search_start``.
   * - 0x054
     - ``WINDOW_ADVANCE``
     - core
     - RO
     - 512
     - bits 9:0, valid lags per window (and blocks between windows) for the current block size.

Result word
-----------

Each hypothesis leaves one 64-bit word in the result ring.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``mant1``
     - Second peak, mantissa of its squared magnitude.
   * - 31:16
     - ``mant0``
     - Largest peak, mantissa of its squared magnitude.
   * - 37:32
     - ``exponent``
     - Shared binary exponent, 0 to 63. A squared magnitude is ``mant x 2^exponent`` in units
       of the exact integer correlation, so an exponent that would be negative is taken as zero
       and the mantissas are shifted down instead.
   * - 46:38
     - ``lag1``
     - Lag of the second peak, in blocks.
   * - 55:47
     - ``lag0``
     - Lag of the largest peak, in blocks.
   * - 63:56
     - ``tag``
     - Hypothesis tag: (window x 4 x rounds + bin) modulo 256.

Partition ports
---------------

Every ``acq_corr`` port is in the core clock domain. The partition's pins face the spine.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, already synchronized by the top.
   * - ``bc_valid``
     - in
     - 1
     - A broadcast beat is present.
   * - ``bc_kind``
     - in
     - 1
     - 0 sample beat, 1 reference beat.
   * - ``bc_data``
     - in
     - 64
     - Sample beat: 16 samples, sample n in bits 4n+3:4n as {q, i}, sample 0 the earliest.
       Reference beat: four reference blocks, block n in bits 16n+15:16n, two's complement.
   * - ``cmd_valid``
     - in
     - 1
     - A hypothesis command is present (one cycle).
   * - ``cmd_tag``
     - in
     - 8
     - Tag returned with the result.
   * - ``cmd_new_window``
     - in
     - 1
     - The hypothesis uses the next reference, which arrives as reference beats.
   * - ``cmd_block``
     - in
     - 7
     - Block size B, 1 to 64.
   * - ``cmd_beats``
     - in
     - 12
     - Sample beats that follow the command, 1 to min(3072, 64 x B).
   * - ``cmd_lags``
     - in
     - 10
     - Valid lags, 1 to 512. Peaks are taken over lags 0 to ``cmd_lags`` - 1.
   * - ``cmd_phase``
     - in
     - 32
     - NCO phase of snapshot sample 0, in cycles times 2^32.
   * - ``cmd_step``
     - in
     - 32
     - NCO step per sample, signed, in cycles times 2^32.
   * - ``res_valid``
     - out
     - 1
     - A result is present (one cycle).
   * - ``res_tag``
     - out
     - 8
     - The command's tag.
   * - ``res_peak0``, ``res_peak1``
     - out
     - 32 each
     - Squared magnitudes of the largest and second peak.
   * - ``res_lag0``, ``res_lag1``
     - out
     - 9 each
     - Their lags.
   * - ``res_exponent``
     - out
     - 8
     - Signed binary exponent of the amplitudes, so both squared magnitudes scale by
       2^(2 x ``res_exponent``).
   * - ``st_ingest_free``
     - out
     - 1
     - A working set is free to take the sample beats of one more hypothesis.
   * - ``st_ref_free``
     - out
     - 1
     - No accepted hypothesis still needs the current reference, so reference beats may be sent.
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - Scan chains.

A hypothesis is one command followed by exactly ``cmd_beats`` sample beats, and every later
sample of the hypothesis counts as zero. The top sends ``cmd_beats`` = min(3072, 64 x B,
4 x ``CAPTURE_WORDS``) and streams only that many beats, so a round never reads a word at or
past ``CAPTURE_WORDS``, and a short capture also makes a round shorter. For example, B = 16
with ``CAPTURE_WORDS`` = 5 gives 20 beats, and the 16,064 samples after them are zero.

The first sample beat may follow the command in the next cycle, but not in the same cycle.
The top sends it five cycles after the command of ``u_corr3`` and eight after that of
``u_corr0``. For B = 1, 2 and 3 the partition works on a sample beat in the 3, 1 and 1 cycles
after it, so these idle cycles must carry no beat of either kind. The top leaves exactly
these idle cycles between sample beats, and sends reference beats only after the idle cycles
of a round's last beat. Reference beats for a window are 128 beats of four blocks (blocks 0
to 511) and may otherwise be interleaved with sample beats. A status output reflects a
command, a beat or a finished result within four cycles.

Conflicts
---------

A core register access is answered by the register file one core cycle after it arrives, so two
accesses never meet there. The table gives the outcome wherever a command meets the state of the
engine or a value is out of range.

.. list-table:: Conflicts and checks in the core register file
   :header-rows: 1

   * - Access
     - Condition
     - Outcome
   * - ``CTRL`` write with ``capture_start``
     - capturing or searching
     - ``reg_err``, no capture starts
   * - ``CTRL`` write with ``search_start``
     - searching or capturing
     - ``reg_err``, no search starts
   * - ``CTRL`` write with ``search_start``
     - ``CODE_START`` at or above the code period in samples (12,374,208,000,000 for GPS,
       20,460 for B3I)
     - ``reg_err``, no search starts
   * - ``CTRL`` write with more than one of bits 2:0 set
     - always
     - ``reg_err``, no command
   * - ``CTRL`` write with ``search_abort``
     - not searching
     - no effect and no error
   * - ``CTRL`` write of zero
     - always
     - no effect and no error
   * - ``CTRL`` read
     - always
     - reads zero, no error
   * - ``SEARCH_CFG``, ``B3I_G2``, ``CODE_START_LO``, ``CODE_START_HI``, ``WINDOWS``,
       ``DOPPLER_FIRST``, ``DOPPLER_SPACING``, ``DOPPLER_ROUNDS`` write
     - searching
     - ``reg_err``
   * - ``CAPTURE_WORDS`` write
     - capturing or searching
     - ``reg_err``
   * - ``CAPTURE_WORDS`` write
     - value 0 or above 768
     - ``reg_err``
   * - ``SEARCH_CFG`` write
     - ``block`` 0 or above 64, or GPS (``system`` = 0) with ``prn`` 0 or above 37
     - ``reg_err``
   * - ``WINDOWS``, ``DOPPLER_ROUNDS`` write
     - value 0
     - ``reg_err``
   * - Write to a read-only register
     - always
     - ``reg_err``
   * - ``RESULT_LO``, ``RESULT_HI`` read
     - ``RESULT_COUNT`` = 0
     - reads zero, no error, the ring is unchanged
   * - ``RESULT_HI`` read
     - ``RESULT_COUNT`` > 0
     - returns bits 63:32 of the oldest entry and frees it
   * - ``IRQ_STATUS`` write
     - an event of the same bit in the same cycle
     - the bit stays set

Other requests that meet on one resource:

* Result writes and host reads share the single-port result table. A write always goes first, and
  a ``RESULT_LO`` or ``RESULT_HI`` read waits for it, so a read never sees a half-written entry and
  the ring never loses a result. ``RESULT_COUNT`` and the head entry are up to date within eight
  core cycles of a ``RESULT_HI`` read.
* A round starts only when every partition can take it and the ring has four entries free after
  counting the results of rounds already started. So a slow host stalls the search and never loses a
  result.
* The snapshot is written by a capture and read by a search. The two exclude each other by the
  ``CTRL`` rules above.
* ``PLL_CTRL`` writes are serialized by the register port. Each write is acknowledged only once the
  reference side holds the new value, so two writes in a row reach the PLL in order, and the PLL
  samples each complete value, never a mix of two.
* ``IRQ_STATUS`` events and a write-one-to-clear in the same cycle leave the bit set.

Reset widths
------------

Each reset must stay low for at least this long so that both halves of every crossing see it:
``rst_n`` 160 ns, ``fe_rst_n`` 98 ns, ``reg_rst_n`` 8 ns. ``irq`` is low while the register port is in
reset.
