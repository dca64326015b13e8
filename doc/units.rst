Bardolino-TCR units
===================

The core partition ``tcr_core`` holds four unit tops and the host interface.
Each unit top is a plain Verilog module that instantiates its own modules and
memories. All unit signals are in the ``core_clk`` domain unless a table says
otherwise, active high, and registered at the source unless marked "comb".
A pulse lasts one core cycle.

.. list-table::
   :header-rows: 1

   * - Unit top
     - Instance
     - Modules
   * - ``input_chain``
     - ``u_input``
     - ``adc_capture``, ``async_fifo``, ``dc_remove``, ``decimate``
   * - ``acq_engine``
     - ``u_acq``
     - ``snapshot_ctrl``, ``acq_feed``, ``acq_array``, ``acq_corr``,
       ``acq_accum``, ``acq_ctrl``; memories ``u_snap0``, ``u_snap1``,
       ``u_sum0``, ``u_sum1``, ``u_acq_code``
   * - ``track_engine``
     - ``u_track``
     - ``trk_channel`` (8), ``code_port``, ``loop_engine``, ``mul16``;
       memories ``u_trk_code``, ``u_loop_state``
   * - ``frame_engine``
     - ``u_frame``
     - ``cltu_search``, ``bch_decode``, ``ring_ctrl``, ``cmd_port``,
       ``strobe_out``; memories ``u_ring0``, ``u_ring1``
   * - ``spi_slave``, ``reg_bank``
     - ``u_spi``, ``u_regs``
     - host interface
   * - wrappers
     -
     - ``clock_gate``, ``clock_mux``, ``reset_sync``, ``sync_2ff``,
       ``sram_sp``, ``pad_in``, ``pad_out``, ``pad_tri``

Every unit top has the ports ``clk`` (``core_clk`` after the test mux, which
passes it unchanged), ``rst_n`` (the core reset, asserted asynchronously and
released synchronously; ``rst_n`` in ``shift``) and ``test_mode`` (forces its
clock gates open).

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Function
   * - ``sram_sp #(WORDS, BITS)``
     - ``clk``, ``enable``, ``write``, ``addr``, ``wdata``, ``rdata``
     - One of the three IHP macros, chosen by WORDS x BITS. A read with
       ``enable`` high and ``write`` low gives ``rdata`` after the next edge;
       ``rdata`` holds until the next read. Byte masks all on, BIST off,
       ``A_DLY`` = 1.
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_en``, ``gclk``
     - Latch-based gate (``sg13g2_slgcp_1``). ``enable`` is sampled while
       ``clk`` is low.
   * - ``clock_mux``
     - ``clk0``, ``clk1``, ``select``, ``clk_out``
     - Static select (``test_mode``); ``select`` = 1 gives ``clk1``.
   * - ``reset_sync``
     - ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``
     - Two flip-flops, asserted asynchronously, released after two edges.
       In ``test_mode`` the output is ``rst_in_n``.
   * - ``sync_2ff``
     - ``clk``, ``rst_n``, ``d``, ``q``
     - Two-flip-flop synchronizer for one bit.

Input chain
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``adc_clk``
     - in
     - 1
     - ADC clock after the test mux
   * - ``adc_rst_n``
     - in
     - 1
     - ADC-domain reset, from its synchronizer in ``tcr_core``
   * - ``adc_i``, ``adc_q``
     - in
     - 6, 6
     - pad inputs
   * - ``adc_hold``
     - in
     - 1
     - ``CONTROL.ADC_RESET``: synchronous clear of the FIFO's read side and
       of the decimation pairing
   * - ``read_slot``
     - in
     - 1
     - the FIFO may be read in this cycle
   * - ``acq_shift``
     - in
     - 3
     - ``INPUT.ACQ_SHIFT``
   * - ``smp_valid``
     - out
     - 1
     - pulse: a new tracking sample
   * - ``smp_i``, ``smp_q``
     - out
     - 6, 6
     - DC-removed sample, held until the next ``smp_valid``
   * - ``smp_index``
     - out
     - 12
     - its position in the code period, 0 to 4,091
   * - ``acq_valid``
     - out
     - 1
     - pulse: a new acquisition sample (every second ``smp_valid``)
   * - ``acq_i``, ``acq_q``
     - out
     - 3, 3
     - acquisition sample
   * - ``acq_index``
     - out
     - 11
     - its half-chip number m, 0 to 2,045
   * - ``acq_period``
     - out
     - 16
     - the code period count of the sample

Acquisition engine
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``acq_valid``, ``acq_i``, ``acq_q``, ``acq_index``, ``acq_period``
     - in
     -
     - from the input chain
   * - ``snap_discard``
     - in
     - 1
     - ``CONTROL.ADC_RESET``: drop a capture in progress
   * - ``snap_flush``
     - in
     - 1
     - pulse: ``ACQ_SHIFT`` changed, drop the capture in progress and the
       complete buffers not taken
   * - ``start``
     - in
     - 1
     - pulse: start a search (only sent while ``busy`` is low), and drop
       the complete snapshot buffers not taken
   * - ``start_user``, ``start_handoff``, ``start_dwells``, ``start_bins``
     - in
     - 3, 1, 4, 6
     - fields of ``ACQ_START``, ``start_dwells`` already limited to 1..10,
       ``start_bins`` is ``BINS`` - 1
   * - ``dopp_start``, ``dopp_step``, ``threshold``
     - in
     - 16 each
     - registers, read at ``start``
   * - ``ratio``
     - in
     - 8
     - ``ACQ_RATIO``, read at ``start``
   * - ``code_wr_valid``, ``code_wr_addr``, ``code_wr_data``
     - in
     - 1, 8, 32
     - pulse: write a code word (kept until done; at most one per 2 us)
   * - ``busy``
     - out
     - 1
     - a search runs (high from the cycle after ``start``)
   * - ``done``
     - out
     - 1
     - pulse: the search ended, result outputs valid from this cycle
   * - ``found``, ``result_bin``, ``result_phase``
     - out
     - 1, 6, 11
     - result
   * - ``result_peak``, ``result_next``, ``result_stamp``
     - out
     - 16 each
     - result
   * - ``handoff_valid``
     - out
     - 1
     - pulse with ``done`` when ``start_handoff`` was set and ``found``
   * - ``handoff_user``, ``handoff_carrier``, ``handoff_phase``
     - out
     - 3, 32, 11
     - channel start values

Tracking engine
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``smp_valid``, ``smp_i``, ``smp_q``, ``smp_index``
     - in
     -
     - from the input chain
   * - ``cmd_phase``
     - in
     - 2
     - divider count from the frame engine
   * - ``chan_enable``
     - in
     - 8
     - ``CHAN_ENABLE``; a channel whose bit falls stops and drops its dump
   * - ``chan_start``
     - in
     - 1
     - pulse: start channel ``chan_start_user`` (it is disabled; its
       ``chan_enable`` bit rises in the next cycle)
   * - ``chan_start_user``, ``chan_start_carrier``, ``chan_start_phase``
     - in
     - 3, 32, 11
     - start values
   * - ``sym_len_m1``
     - in
     - 24
     - ``CH_CONFIG[2:0]`` of each user, user n in bits [3n+2:3n]
   * - ``dump_shift``
     - in
     - 24
     - ``CH_CONFIG[6:4]`` of each user, likewise
   * - ``carrier_kp``, ``carrier_ki``, ``code_kd``, ``lock_level``
     - in
     - 16 each
     - loop settings
   * - ``code_wr_valid``, ``code_wr_addr``, ``code_wr_data``
     - in
     - 1, 8, 32
     - as for acquisition
   * - ``stat_user``
     - in
     - 3
     - user whose status is read
   * - ``stat_carrier``, ``stat_prompt_i``, ``stat_prompt_q``,
       ``stat_sym_offset``
     - out
     - 32, 16, 16, 3
     - that user's present carrier word, last prompt dumps and symbol start
       offset, valid two cycles after ``stat_user`` changes
   * - ``locked``
     - out
     - 8
     - lock indicator of each enabled channel
   * - ``sym_valid``, ``sym_user``, ``sym_bit``
     - out
     - 1, 3, 1
     - the decision register: ``sym_valid`` is high for the one cycle after
       an edge at which ``cmd_clk`` falls

Frame engine
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``sym_valid``, ``sym_user``, ``sym_bit``
     - in
     -
     - decision register of the tracking engine
   * - ``inject_enable``, ``inject_user``
     - in
     - 1, 3
     - ``INJECT_CONTROL``
   * - ``inject_write``, ``inject_data``
     - in
     - 1, 16
     - pulse: a word written to ``INJECT_DATA``
   * - ``cmd_ready``
     - in
     - 1
     - pad input
   * - ``stat_user``
     - in
     - 3
     - user whose ring count is read
   * - ``cmd_phase``
     - out
     - 2
     - divider count
   * - ``cmd_clk``, ``cmd_data``, ``cmd_user``, ``cmd_start``, ``cmd_end``,
       ``cmd_valid``, ``sync_strobe``
     - out
     -
     - pad registers
   * - ``inject_busy``
     - out
     - 1
     - injected symbols are queued
   * - ``evt_start``, ``evt_cltu_end``
     - out
     - 1, 1
     - pulses: a start sequence found; a record with ``LAST`` written
   * - ``evt_overflow``
     - out
     - 8
     - pulses: user n's CLTU was cut by a full ring
   * - ``in_cltu``
     - out
     - 8
     - user n is inside a CLTU
   * - ``stat_ring_count``
     - out
     - 7
     - records in ``stat_user``'s ring, valid two cycles after it changes

Host interface
--------------

``spi_slave`` runs on ``spi_sclk`` (after the test mux) and passes each
finished write word, and each read request, to ``reg_bank`` through a toggle
that ``reg_bank`` synchronizes with ``sync_2ff``. The word, its address and
the toggle are held in registers that only ``rst_n`` resets, and do not
change until the next word is finished (1.6 us later at the earliest).
``reg_bank`` answers a read request by loading a holding register, and
``spi_slave`` loads its shift register from it after its own two-stage
synchronizer sees the answer toggle, within the eight turnaround bits.
``reg_bank`` holds every register of the interface, builds ``irq`` and
``lock``, and drives the unit tops' inputs listed above.
