Unit interfaces
===============

Every unit of the signal chain sits in proc_clk and passes samples forward
with valid strobes and no back-pressure, except the gate-vector stream from
the corner turn to the clutter filter, which has a ready. The shared types are
in ``rtl/common/rsp_pkg.sv``.

Clocks and resets
-----------------

Each domain has one active-high reset named after its clock (``proc_rst``,
``ctrl_rst``, ``adc_h_rst`` and so on). It is asserted asynchronously and
released on a rising edge of its own clock by ``rst_sync``. Control flops use
``always_ff @(posedge clk or posedge rst)``. Datapath registers carry no reset
unless a value leaks into an output before it is overwritten. proc_clk is
gated during a clock fault, so a proc unit must never rely on seeing a clock
edge while ``proc_rst`` is asserted.

Gate grid
---------

The pulse timer owns a free-running counter ``grid_phase`` (0 to 159) that
starts at 0 in the first cycle after ``proc_rst`` is released, and a strobe
``grid_tick`` that is high when ``grid_phase`` is 0. Triggers are issued only
on a grid tick. The downconverters derive every decimation phase from
``grid_phase``, so each stage's output lands at a fixed cycle of the grid:

* HB1 output when ``grid_phase[0]`` is 0 (delayed by its pipeline)
* B chain output (12 MS/s) once every 8 cycles, a fixed offset
  ``B_LATENCY`` after the input sample taken when ``grid_phase % 8 == 0``
* H and V output (600 kS/s) once every 160 cycles, ``HV_LATENCY`` cycles
  after the grid tick whose input sample it is aligned to

``B_LATENCY`` and ``HV_LATENCY`` are constants exported by ``ddc_pkg``. The
physical range of gate 0 is a calibration offset and is not corrected here.

Signal-chain streams
--------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Rate and rule
   * - ADC crossing (x3)
     - downconverters
     - ``adc_x_data`` (``adc_sample_t``), ``adc_x_valid``
     - one sample per proc_clk cycle while valid, two's complement
   * - pulse timer
     - all proc units
     - ``grid_phase[7:0]``, ``grid_tick``
     - free-running
   * - pulse timer
     - burst fit, derotator, corner turn, framer
     - ``pulse_start``, ``pulse_info`` (``pulse_info_t``)
     - one-cycle strobe on the trigger's grid tick, info held until the next
   * - pulse timer
     - derotator
     - ``tick_tag`` (``tick_tag_t``)
     - valid on every ``grid_tick``, one per tick whether or not it is a gate
   * - pulse timer
     - burst fit
     - ``burst_start[7:0]``, ``burst_length[5:0]`` (B samples after the
       trigger, length 1 to 32)
     - held for the pulse
   * - downconverter B
     - burst fit
     - ``b_valid``, ``b_iq`` (``iq_t``)
     - every 8 cycles
   * - downconverters H, V
     - derotator
     - ``hv_valid``, ``h_iq``, ``v_iq`` (``iq_t``)
     - one strobe per 160 cycles, H and V in the same cycle
   * - burst fit
     - derotator
     - ``fit_valid``, ``fit`` (``fit_t``)
     - one per pulse, into a four-entry queue tagged by pulse number
   * - derotator
     - corner turn, framer
     - ``gate_valid``, ``gate_tag`` (``gate_tag_t``), ``gate_h``,
       ``gate_v`` (``iq_t``), ``gate_fit`` (``fit_t`` of the pulse)
     - one strobe per 160 cycles, only for ticks with ``gate_en``
   * - corner turn
     - clutter filter
     - ``vec_valid``, ``vec_ready``, ``vec_h``, ``vec_v`` (``iq_t``),
       ``vec_index[6:0]``, ``vec_gate[10:0]``, ``vec_radial``
       (``radial_info_t``), ``vec_last_gate``
     - 128 beats per gate in pulse order, transfer on valid and ready
   * - clutter filter
     - moments
     - ``flt_valid``, ``flt_h``, ``flt_v`` (``iq_t``), ``flt_index``,
       ``flt_gate``, ``flt_radial``, ``flt_last_gate``, ``flt_order[5:0]``
       (31 with ``flt_bypass``), ``flt_bypass``, ``flt_drop``,
       ``flt_noise0[17:0]``, ``flt_noise1[17:0]``, ``flt_noise2[17:0]``
     - 128 beats per gate, no back-pressure; side values held for the gate;
       ``rsp_top`` registers the whole stream once between the two units.
       ``flt_drop`` marks the one beat that stands for a dropped radial's
       last gate
   * - clutter filter
     - corner turn
     - ``tables_loading``
     - high while a table load is open, and no drain starts while it is
       high
   * - moments
     - framer
     - ``mom_valid``, ``mom_gate[10:0]``, ``mom`` (``moments_t``),
       ``mom_radial`` (``radial_info_t``), ``mom_last_gate``, ``mom_cut``,
       ``cut_radial`` (``radial_info_t``)
     - one strobe per gate; ``mom_cut`` is one strobe for a radial cut in
       the estimator or the clutter filter, with its reason in
       ``cut_radial``
   * - corner turn
     - framer
     - ``radial_drop``, ``radial_info`` (``radial_info_t``)
     - one strobe for a dwell that found no free bank (reason 2). Radials
       cut by a clock fault are reported by the supervisor
   * - framer
     - supervisor
     - ``mom_commit``, ``commit_radial``, ``overrun_valid``,
       ``overrun_radial``, ``overrun_ready``
     - one strobe per moments frame committed to the moments FIFO, with
       its radial, and a radial whose invalid-radial request was lost,
       taken in a cycle with valid and ready both high

The derotator pops one ``tick_tag`` for every ``hv_valid``, from the first
strobe after ``proc_rst``, and counts no cycles from reset. The pulse timer
pushes a tag on every grid tick from the first cycle after the release, and
the downconverters give their first output ``HV_LATENCY`` cycles after that
tick and no strobe before it. With the latency fixed, every strobe pops the
tag of the tick that its gate is aligned to, and the queue needs
``ceil(HV_LATENCY / 160) + 1`` entries.

Register buses
--------------

The register link engine in ctrl_clk drives one access at a time on the
control register bus.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rb_req``
     - 1
     - one-cycle request strobe
   * - ``rb_write``
     - 1
     - write when 1, read when 0
   * - ``rb_addr``
     - 16
     - byte address of a 32-bit register, bits 1:0 zero
   * - ``rb_wdata``
     - 32
     - write data
   * - ``rb_done``
     - 1
     - one-cycle completion strobe, any later cycle up to the bus
       time-out of 1 ms, at which the register bus answers
       ``RB_DOMAIN_DOWN`` itself and marks the target block stale
       (Supervision section, Register decode)
   * - ``rb_rdata``
     - 32
     - read data, valid with ``rb_done``
   * - ``rb_status``
     - 2
     - ``rb_status_t``, valid with ``rb_done``

The address map divides the 16-bit space into 256-byte blocks, five in
ctrl_clk from 0x0000 and seven in proc_clk from 0x1000, and the interface
document lists them.

Addresses 0x1000 to 0x16FF cross to proc_clk through the four-phase bridge,
and the rest of 0x1000 to 0x1FFF is unmapped. The bridge completes at once
with ``RB_DOMAIN_DOWN`` while proc_clk is gated or ``proc_rst_req`` is high,
and each proc unit sees a configuration port:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cfg_wr``
     - 1
     - one-cycle write strobe, already qualified by the unit's block
   * - ``cfg_rd``
     - 1
     - one-cycle read strobe, already qualified by the unit's block
   * - ``cfg_addr``
     - 8
     - byte offset in the block
   * - ``cfg_wdata``
     - 32
     - write data
   * - ``cfg_rdata``
     - 32
     - read data, valid in the cycle after ``cfg_rd``

An unused address reads as zero and ignores writes. A table behind an
indirect port (bypass map, threshold table, PRT table) advances its own
address as the unit's section says.

Common cells
------------

The crossings use only these cells in ``rtl/common``:

.. list-table::
   :header-rows: 1

   * - Cell
     - Use
   * - ``rst_sync``
     - asynchronous assert, synchronous release of a domain reset
   * - ``cdc_sync``
     - two-flop synchronizer of a level, parameter ``WIDTH``
   * - ``cdc_handshake``
     - four-phase request and acknowledge with data held stable
   * - ``cdc_frame_fifo``
     - asynchronous FIFO with Gray pointers that commits or discards whole
       frames on the write side. A discard in the same cycle as a commit
       wins: the words since the last commit, including one written in that
       cycle, are dropped and the commit is ignored. The write side can hold
       ``2**DEPTH_LOG2`` words that the read side has not yet fetched,
       committed or not, and ``wr_free`` counts that space (late by the
       pointer synchronizer, never more than is free). Two more words can
       sit in the read side's output stages, so the cell holds at most
       ``2**DEPTH_LOG2 + 2`` words in all.
