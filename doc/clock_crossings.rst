Clock crossings
===============

Every signal that leaves one clock domain for another enters one of six
recognized mechanisms, and each crossing of the design is listed by name in the
table at the end of this chapter. The clocks and their sources are described in
:doc:`clocks_and_resets`. ``flow/cdc_report.py`` reads the routed design and the
timing report of nextpnr, finds every crossing, and checks it against this list
and its bound.

How nextpnr times a crossing
----------------------------

nextpnr gives each clock net its own domain. It reports the worst path between
two domains as a cross-domain path ("Max delay" in its log), but it holds no
such path to a period, and the Fmax of a clock excludes it. Its
``set_false_path`` does nothing, so no crossing can be cut either. A crossing
is therefore timed by nextpnr as if it were not constrained at all, and the
bound below is checked by the report instead. Because nothing holds these paths
to a period, a long crossing can appear on any seed, so the check must be run
on every routed result that is released.

For each sink pin, the timing report lists the arrival time (clock-to-out,
logic and routing) from every launching clock, but not which clock each
arrival belongs to. The report takes the latest arrival at the pin and adds the
flip-flop setup time. A same-domain path into the same pin can only make this
figure larger, so the check is conservative.

Mechanisms
----------

==================  ==========================================  ===========================  ==========================================
Mechanism           Recognized in the netlist by                Bound                        Why it is safe
==================  ==========================================  ===========================  ==========================================
two-flop            a flip-flop with ``async_reg`` fed by       one period of the            The first stage may go metastable and
                    exactly one register of another domain,     receiving clock              has one period to resolve. A level or a
                    with no logic from a second register                                     toggle is seen after two or three edges.
Gray count          a synchronizer of three or more bits,       one period of the            Only one bit changes per step, so the
                    every source register named ``*gray*``      receiving clock              sampled count is the old or the new one
                    (the top bit may be merged with the                                      when the bit skew stays below the bound.
                    binary count, which equals it), or a
                    synchronizer instance named ``*gray*``
                    or ``*pointer*``
RAM read            a DP16KD written on one port and read on    none for a DP16KD, one       A slot is written at least one write
                    the other in another clock, or a LUT RAM    period of the reading clock  cycle before its count steps, and read
                    read in another clock, with a Gray count    for the LUT RAM read path    two reading cycles after the step at the
                    of the same FIFO in the same scope                                       earliest.
reset synchronizer  the asynchronous reset pin of an            one period of the receiving  Assertion is asynchronous. Release passes
                    ``async_reg`` flip-flop                     clock, none for a PLL lock   two further stages of the receiving
                                                                                             clock.
held data           a register bus of a request and             one period of the receiving  The sender holds the bus from its toggle
                    acknowledge handshake, listed here, with a  clock                        until the acknowledge. The receiver reads
                    two-flop toggle in the same scope                                        it after the toggle has passed two
                                                                                             stages, so the bus has settled.
gearing             ECLKSYNCB ``STOP``, CLKDIVF ``RST`` or      one period of the sending    The serializer start-up changes one of
                    the ODDRX2F reset                           clock (dsp_clk)              these every 16 dsp_clk cycles, and the
                                                                                             resets are released while the edge clock
                                                                                             is stopped.
==================  ==========================================  ===========================  ==========================================

The receive alignment buffer also writes a slot again while the lane still
reads the frame in it. That order rests on the rx read count, which steps when
the read starts, and :doc:`unit_links` (Alignment buffer) gives its margin.

A synchronizer fed through logic that combines registers of another domain is
never accepted, because the logic can glitch. Inputs from pins are not clock
crossings in this sense and are not checked here. The capture trigger pin has
its own two-flop synchronizer.

Crossing list
-------------

The source and sink columns are name patterns in which only ``*`` is special. A
source matches any name of the register or memory that launches the crossing,
and a sink matches the synchronizer instance, or the register or memory that
receives it. The bound is given in periods, and in nanoseconds for reading.
Every crossing that the report finds must match a row, and every row must
match at least one crossing, so this list cannot fall behind the design. The
register crossing passes four tags, each through its own two-flop
synchronizer in the ``crossing`` scope: ``req_tag`` and ``decision_tag`` into
dsp_clk (register request) and ``claim_tag`` and ``ack_tag`` into sys_clk
(register answer). The grant bit ``hold_go`` is held data beside
``decision_tag`` (register bus).

====================  ==========================================  ==========================================  ==================  ===============  =====
Crossing              Source                                      Sink                                        Mechanism           Bound            ns
====================  ==========================================  ==========================================  ==================  ===============  =====
rx frame count        ``lane_slice*.rx.write_gray*``              ``lane_slice*.rx.write_sync``               Gray count          1 period         10.0
rx read count         ``lane_slice*.rx.read_gray*``               ``lane_slice*.rx.read_sync``                Gray count          1 period         6.67
rx samples            ``lane_slice*.rx.sample_ram*``              ``lane_slice*.rx.sample_ram*``              RAM read            1 period         n/a
rx headers            ``lane_slice*.rx.header_ram``               ``*``                                       RAM read            1 period         10.0
rx clock monitor      ``lane_slice*.rx.divider*``                 ``lane_slice*.rx.toggle_sync``              two-flop            1 period         10.0
rx status             ``lane_slice*.rx.*``                        ``lane_slice*.rx.status_sync``              two-flop            1 period         10.0
rx frame events       ``lane_slice*.rx.*toggle*``                 ``lane_slice*.rx.event_sync``               two-flop            1 period         10.0
rx soft reset         ``*``                                       ``lane_slice*.rx.keep_reset``               reset synchronizer  1 period         6.67
rx domain reset       ``*``                                       ``lane_slice*.rx.rx_reset``                 reset synchronizer  1 period         6.67
rx FIFO reset         ``*``                                       ``lane_slice*.rx.rx_fifo_reset``            reset synchronizer  1 period         6.67
rx FIFO read reset    ``*``                                       ``lane_slice*.rx.fifo_reset``               reset synchronizer  1 period         10.0
tx frame count        ``lane_slice*.tx.write_gray*``              ``lane_slice*.tx.write_sync``               Gray count          1 period         8.0
tx read count         ``lane_slice*.tx.read_gray*``               ``lane_slice*.tx.read_sync``                Gray count          1 period         10.0
tx frames             ``lane_slice*.tx.frame_ram*``               ``lane_slice*.tx.frame_ram*``               RAM read            1 period         n/a
tx headers            ``lane_slice*.tx.header_ram``               ``*``                                       RAM read            1 period         8.0
tx FIFO write reset   ``*``                                       ``lane_slice*.tx.fifo_reset``               reset synchronizer  1 period         10.0
tx FIFO read reset    ``*``                                       ``lane_slice*.tx.tx_fifo_reset``            reset synchronizer  1 period         8.0
tx domain reset       ``*``                                       ``clocks.tx_reset``                         reset synchronizer  1 period         8.0
dsp PLL lock          ``*``                                       ``clocks.dsp_reset``                        reset synchronizer  none             n/a
serializer start      ``*``                                       ``clocks.gear_reset``                       reset synchronizer  none             n/a
sys PLL lock          ``*``                                       ``clocks.oscillator.sys_reset``             reset synchronizer  none             n/a
edge clock stop       ``*eclk_stop*``                             ``*``                                       gearing             1 source period  10.0
serializer reset      ``*gear_rst*``                              ``*``                                       gearing             1 source period  10.0
capture lanes         ``capture.lanes_reg*``                      ``capture.lanes_sync``                      two-flop            1 period         10.0
capture read count    ``capture.read_gray*``                      ``capture.read_sync``                       Gray count          1 period         10.0
capture records       ``capture.*publish_gray*``                  ``capture.publish_sync``                    Gray count          1 period         8.0
capture drops         ``capture.*drop_gray*``                     ``capture.drop_sync``                       Gray count          1 period         8.0
capture memory        ``capture.record_ram*``                     ``capture.record_ram*``                     RAM read            1 period         n/a
capture write reset   ``*``                                       ``capture.fifo_reset``                      reset synchronizer  1 period         10.0
capture read reset    ``*``                                       ``capture.sys_fifo_reset``                  reset synchronizer  1 period         8.0
register bus          ``crossing.hold_*``                         ``*``                                       held data           1 period         10.0
register request      ``crossing.req_tag``                        ``crossing``                                two-flop            1 period         10.0
                      ``crossing.decision_tag``
register answer       ``crossing.claim_tag``                      ``crossing``                                two-flop            1 period         8.0
                      ``crossing.ack_tag``
register ready        ``*``                                       ``crossing.ready_sync``                     two-flop            1 period         8.0
register response     ``crossing.resp_*``                         ``*``                                       held data           1 period         8.0
board status          ``dsp_flags*``                              ``status_sync``                             two-flop            1 period         8.0
soft reset requests   ``soft_reset_cells.toggle*``                ``soft_reset_cells.toggle_sync``            two-flop            1 period         10.0
port clock monitor    ``port.rx_clock_divided*``                  ``port*``                                   two-flop            1 period         8.0
port receive reset    ``*``                                       ``port.rx_reset``                           reset synchronizer  1 period         8.0
port frame count      ``port.receive_fifo.write_gray*``           ``port.*.write_pointer_synchronizer``       Gray count          1 period         8.0
port read count       ``*``                                       ``port.*.read_pointer_synchronizer``        Gray count          1 period         8.0
port write enable     ``*``                                       ``port.*.write_enable_synchronizer``        two-flop            1 period         8.0
port read alive       ``*``                                       ``port.*.read_alive_synchronizer``          two-flop            1 period         8.0
port receive FIFO     ``port.receive_fifo.memory*``               ``*``                                       RAM read            1 period         8.0
====================  ==========================================  ==========================================  ==================  ===============  =====

Running the check
-----------------

The place-and-route run must write the routed design and a detailed report::

   nextpnr-ecp5 ... --write routed.json --report report.json --detailed-timing-report
   python3 flow/cdc_report.py routed.json report.json --crossings doc/clock_crossings.rst

The report prints one line per crossing with its mechanism, delay and bound,
and ends with ``cdc:   PASS`` or ``cdc: FAIL``. It fails on a crossing that
enters no recognized mechanism or matches no row, on a row that matches no
crossing, on a missing arrival time, on a delay above its bound, and on a
dual-clock memory without a Gray count in its scope. It also lists the worst
cross-domain path that nextpnr found for each clock pair and fails if that
path ends on a pin it did not find.

Limits of the check
-------------------

The Gray property is recognized by register name, not proved. Synthesis can
name a count after the logic that reads it (the read pointer of the RGMII
receive FIFO came out as ``empty``), so the synchronizer instance name is
accepted too. The bits of a
multi-bit two-flop synchronizer (status and toggle pairs) are taken to be
independent, which holds for the signals listed above. The capture lane
selection changes several bits at once, so the dsp_clk side takes a value only
after it has been the same for two cycles. Held data is accepted
only where this list   declares it. Pins, the ``SIM_REGPORT`` simulation port
and the flash clock through USRMCLK are outside the check.
