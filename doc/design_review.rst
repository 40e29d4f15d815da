Design review
=============

The plan was reviewed by working concrete cases through it: rates, buffer
depths, clock crossings, resources, pins, and every mode change. Each row
gives the failing case, its severity, the fix or the reason for none, and the
test or run that covers it. A row is marked covered only when that test exists
and passes on the design as it stands, and the status names the testbench
scenario or check. Open rows wait for a part that is not built or a test that
is not written.

Rows R1 to R13 are the review findings. Rows S1 to S6 are further cases found
by reading the plan, and rows M1 to M7 came from writing the protocol models
and this specification. Checked and found sound were the coarse rate and the
112-cycle budget, the link payloads, the ten-bank history and its lifetime,
the filterbank indexing, the fringe factor (7/8) c tau and the slope k r / 32,
the seamless tiling of the kept bins, the resource sums and device totals, the
bank and pair counts, the clock and PLL pins, the SDRAM bandwidth, and the
output alignment.

Rows Q1 to Q3 come from the review of the quintic delay model of release 1.1,
made the same way from the requirements, the plan of the change and the
release 1.0 documents and engine source. It found no high or medium fault.
Checked and found sound were the outputs with zero upper coefficients, which
equal those of release 1.0 for every u24 including the held u after expiry,
and the error bound when nothing wraps. The fringe phase path is unchanged
because the lane uses all 35 bits of delta35. The 48 Horner steps issue in
cycles 34 to 81 and leave about 1,950 cycles before the output register
loads. The range 0x0140 to 0x014F was free and lies inside the engine's decode
and the crossing's mapped range. The checksum, about 0.8 us with the reset
sweep, stays far inside the 131 us crossing timeout. The engine's growth with
the 24-word layout was estimated at 210 to 290 LUTs, against a tenth of its
release 1.0 size. That size is 3,324 LUT equivalents by ``make utilization``
at commit ef45d60, so the engine must stay below 3,656. Multipliers (6 of
8) and block RAM (0 of 4) do not grow, and neither Murphi model depends on the
polynomial order.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 17 5

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - The alignment FIFO's Gray write pointer jumped by 96 words per frame.
       From 96 to 192 four bits change at once, so dsp_clk could see the FIFO
       go backwards or 127 words ahead.
     - high
     - Frame-slot FIFO whose crossing carries a Gray count of good frames that
       steps by one per frame.
     - Assertion that the synchronized count moves at most one step, and a
       drifting-clock test on every receive crossing
     - covered (every scenario, drift)
   * - R2
     - Retraining waited for an idle pattern, but the beamformer never stops
       sending frames, so a link lost in mid-traffic never rejoined.
     - high
     - Sync word on every pair in every frame, training and frame lock on live
       traffic, last good taps tried first.
     - Top-level test: clock and data of one link lost mid-block, lane rejoins
       at a block boundary, other lanes untouched
     - covered (link_drop)
   * - R3
     - A frame filled the whole 168-cycle slot, so a forwarded clock 20 ppm
       slow lost a frame every 56 ms and flagged eight blocks each time.
     - medium
     - Forwarded clock frequency-locked with unknown phase, frames of 165
       words, at least three idle words per slot.
     - Drifting-clock test at +-200 ppm with phase wander, no frame lost
     - covered (drift)
   * - R4
     - A timebase load left stale ring samples marked valid, skipped the phase
       accumulation (0.30 turn after a 1 s jump at c = 384), and could jump
       over a pending commit's block.
     - high
     - Valid-from per lane, absolute phase after every load, a passed pending
       commit refused as late.
     - Tests of start-up flagging, dsp_clk reset mid-traffic, host load by a
       non-multiple of 320, engine model variants 4 and 5
     - covered (start_realign, reset_dsp, murphi_timebase_load_phase)
   * - R5
     - With one shadow buffer, set C written while B was pending overwrote B,
       so C ran early, B never took effect, or a mix was swapped in.
     - high
     - Shadow writes and commits refused while pending, commit with set
       identifier and checksum, pending status bit.
     - Message model (variant 3), write-while-pending and bad-checksum tests
     - covered (pending, murphi_shadow_write_pending)
   * - R6
     - At the switch block the phase RAM gave the old set's phase, so block M
       mixed sets (0.34 turn error) and every later block lagged by one delta.
     - medium
     - RAM read bypassed at the switch and after a load: rotate with the
       absolute phase, write back that phase plus the new delta.
     - Engine model (variant 2), testbench switch compared block by block
     - covered (switch, murphi_switch_bypass)
   * - R7
     - A sys_clk reset between executing a request and responding cleared the
       replay record, so a retransmitted reset or commit ran again, or a
       commit was reported late though active.
     - medium
     - Record survives a sys_clk reset, boot epoch in every response, reset and
       reload answered before acting, repeated commit of a set identifier
       reports its state.
     - Message model (variant 2), retransmission after sys_clk reset test
     - covered (murphi_sysclk_reset_replay)
   * - R8
     - Multipliers lie only in rows 10, 34 and 58. Lanes 2 and 3 needed 54 of
       the 52 in row 58, and one lane had no row in its band.
     - medium
     - FFT W8 stage by shift and add, 24 multipliers per lane, row plan.
     - Floorplanned full-size place and route with per-lane figures. The
       block plan (``flow/floorplan_blocks.py``) gives each lane one quarter
       of the die and one multiplier row, lanes 2 and 3 sharing row 58 with 48
       of its 52 sites. The release run meets every clock on all four seeds,
       dsp_clk 116.3 to 122.9 MHz (``runs/release-1.0.md``); per-lane
       placement estimates of run J were 9.4 to 10.8 ns
       (``runs/pnr-runGJ.md``).
     - covered (release run, run J)
   * - R9
     - Bins -14 to +13 reach 14 kHz past the lower coarse edge, where the
       coarse transition band aliases in, so 0.01 dB could not be shown
       without a stated coarse filter.
     - medium
     - Even stacking kept for seamless tiling. The assumed coarse filter is
       stated, and ripple at centres and as white-noise power and the edge-bin
       alias level are reported.
     - Model ripple and alias tests, figures kept with the run
     - covered (model tests; the centre-ripple target itself is missed)
   * - R10
     - A three-multiplier complex product forms 19-bit pre-sums from 18-bit
       operands, which MULT18X18D cannot take.
     - low
     - 17-bit operands in three-multiplier products, or the four-multiplier
       form.
     - Same widths in model and RTL, bit-exact comparison
     - covered (every scenario)
   * - R11
     - At tau = 31.8 the clamp gave d = 31 and r = 0.8, outside its range,
       twisting the slope by up to 0.44 turn at bin -14.
     - low
     - r clamped with d, block flagged and counted.
     - Testbench with tau past both clamp limits
     - covered (clamp)
   * - R12
     - Falling back to the golden image only on a configuration failure missed
       a primary image that configures but hangs, leaving a station
       unreachable.
     - medium
     - Watchdog output to a board supervisor on PROGRAMN, primary CRC read
       back before reload.
     - Bitstream option check in the build, watchdog tests, supervisor stated
       as a board assumption. The next boot address is checked by
       flow/golden.sh and flow/flash_image.py. tests/system/run.sh covers a
       primary image that fails to configure (with and without the device
       fallback), one that hangs, and one never confirmed, with a supervisor
       model and the primary's control path in place of the whole primary
       image. It also erases a 64 KB block and a 64-block region at the
       part's maximum times (scaled) with the watchdog check running, and
       reads BOOT_STATUS during the golden image's hold-off without cancelling
       the reload.
     - covered (system testbench: hang, failed configuration, unconfirmed
       trial, erases at maximum time)
   * - R13
     - The SDRAM pin list added to 93, not 94.
     - low
     - Count corrected.
     - Pin plan check
     - covered (pin check)
   * - S1
     - Every image named the golden image as next boot address, so a commanded
       reload, even from the golden image, never reached the primary image.
     - high
     - The golden image names the primary image and the primary names the
       golden image. A failed configuration still falls back to address 0.
     - Bitstream option check of both images, reload tests in the testbench.
       flow/flash_image.py checks both bitstreams (run on the golden image and
       on the primary bitstream of an earlier full-size run). The system
       testbench reloads from the golden image into the primary (request 0x0F,
       automatic start, trial), and its run with a golden image that names
       address 0 fails as it must.
     - covered (golden option check, system testbench reloads)
   * - S2
     - A set that outlived its validity had no defined result.
     - medium
     - u held at the end of validity, delta zero, expired flag and counter
       until a new set takes effect with its absolute phase.
     - Testbench with V small enough to expire, engine model (set A expires)
     - covered (clamp and pending expire their sets)
   * - S3
     - Loss of the station reference hung the control port, because the
       register slave side runs on dsp_clk.
     - high
     - The sys_clk side ends an access with status 5 after 2**14 cycles or
       when it sees a dsp_clk reset. The dsp_clk side runs an access only
       after the sys_clk side has granted it inside the timeout, so an access
       answered with status 5 never runs later. A granted access that a
       stopped dsp_clk holds waits for the clock or for the reset that the
       lost PLL lock brings. The outcomes are stated in :doc:`interface`
       (Requests that meet).
     - Scenario ref_loss stops ref_clk during and between register accesses.
       The crossing unit testbench (tests/unit/engine/tb_crossing.sv) stops
       dsp_clk at 100 points of a write (stop_during_write), restarts it at
       48 points around the timeout (restart_at_timeout), stops it while a
       write waits for rb_busy (stop_during_commit), and pulses a dsp_clk
       reset at 80 points of a write (dsp_reset_pulse). Scenario reg_timeout
       stops the reference for 300 us while a gain write and a commit wait,
       and checks that neither takes effect when it returns.
     - covered (ref_loss, reg_timeout, tb_crossing)
   * - S4
     - The watchdog toggled only while the Ethernet port answered, so a
       network outage booted the golden image and stopped a healthy signal
       path.
     - high
     - Heartbeat request looped through the MAC and control path. Host
       contact is needed only to confirm a new primary image, within 30
       minutes.
     - Testbench with the RGMII link idle for longer than the supervisor time,
       scenario network_outage (heartbeat scaled by 1/5000)
     - covered (network_outage)
   * - S5
     - After a backward timebase load, a commit pending for a far block locked
       out new sets for hours, and nothing could cancel it.
     - medium
     - COMMAND = 2 cancels. A backward load cancels the pending commit and
       invalidates the active set.
     - Engine model (backward loads), testbench cancel and backward load,
       scenario backward_load
     - covered (backward_load)
   * - S6
     - A reload request retransmitted after the reload was executed again by
       the new image, whose replay record was empty.
     - high
     - Boot epoch expected in every request except the epoch query, refused
       with the current epoch on a mismatch.
     - Message model (variant 1), murphi_reload_retransmit
     - covered (murphi_reload_retransmit)
   * - M1
     - A commit response gave only a result code. A pending set took effect
       without a message, and the host's later view missed it.
     - medium
     - Engine state in every engine command response.
     - Message model (variant 4), murphi_commit_state_snapshot
     - covered (murphi_commit_state_snapshot)
   * - M2
     - A channel table write in mid-block changed c for the streams read
       after it, which were rotated with the old channel's stored phase.
     - medium
     - The write is taken at the block boundary. Writes go to a shadow table,
       which is copied to the active table at every block start, and a block
       that takes a changed table loads the absolute phase for every stream.
       A write in the cycle of the copy waits for the next one.
     - Engine model (variants 1 and 6), murphi_channel_write_midblock, the
       same-cycle case in the back end unit test
     - covered (murphi_channel_write_midblock, murphi_channel_write_same_cycle)
   * - M3
     - A sys_clk reset between a register access and its acknowledge left the
       outcome unknown, yet a retransmission would have executed it again.
     - medium
     - Record marks completion. The retransmission gets status 2 and the host
       sends it again as a new request.
     - Message model, murphi_sysclk_reset_replay
     - covered (murphi_sysclk_reset_replay)
   * - M4
     - A reset or reload whose response was lost to a sys_clk reset was
       replayed from the record but never carried out.
     - medium
     - Record marks whether the action is done, and a replay starts it.
     - Message model (variant 5), murphi_reload_reply_lost
     - covered (murphi_reload_reply_lost)
   * - M5
     - A reload just after configuration, before the incremented epoch
       reached flash, gave the next image the same epoch.
     - medium
     - Epoch written and read back before the first answer.
     - Testbench of the boot-record update (flash unit testbench, boot record
       advance across configurations, planted corrupt entry), not covered by
       the models
     - covered (tests/unit/flash)
   * - M6
     - Two beams of 128-byte capture records need 342.9 MB/s, so the 256 MB
       hold 0.78 s, not the required 0.9 s.
     - low
     - Records of 688 words hold 48 frames behind one 16-word header with a
       2-byte entry per frame, which gives 0.874 s (:doc:`unit_capture`,
       Capture depth). Samples alone fill the memory in 0.895 s, so 0.9 s
       cannot be reached, and the 3% left is recorded as a limitation.
     - Capture unit testbench, top-level capture scenarios, model tests
     - covered (capture, capture_net; 0.874 s)
   * - M7
     - Had SET_ID been refused while a set is pending, a commit of set C
       during pending B would keep B's identifier and report "same identifier
       pending".
     - low
     - SET_ID, COMMIT_BLOCK and COMMIT_CRC are commit arguments, writable at
       any time. Only the shadow words are refused.
     - Testbench commit of another set while one is pending (result 3)
     - covered (pending)
   * - Q1
     - The 49-word checksum decides a commit 53 cycles after COMMAND instead
       of 37. A cubic set with zero upper coefficients whose COMMAND reaches
       the engine in cycles 3532 to 3547 of epoch e, for M0 = e + 1, was
       accepted by release 1.0 and is late in release 1.1, so the claim that
       a host keeping cubic models sees no change was false. The statement
       that such a commit is accepted during all of epoch e was already
       inexact in release 1.0, because a COMMAND in the last cycles of the
       epoch was decided after its end.
     - low
     - The no-change claim covers the outputs of an accepted set only. The
       specification gives the decision latency once, as the late boundary
       (Commit results), and states the change for release 1.0 hosts.
     - Engine unit testbench (tests/unit/engine/tb_engine.sv, test
       late_boundary), COMMAND for the next block at S - 53 (accepted) and
       S - 52 (late). Scenario reg_timeout sends commits for the next block
       on both sides of the boundary before it stops the reference: through
       the simulation register port at 54 and 55 cycles (accepted) and 52
       cycles (late) before the block start, and forced onto the engine's
       bus at 53 and 52 cycles. Its stop comes before its commit, as in
       release 1.0, so no stop falls inside the decision.
     - covered
   * - Q2
     - The plan refused a set write of the old length "with the length
       status", which the control protocol does not have, so the status that
       the test expects was undefined.
     - low
     - Status 3 (malformed), counted in MALFORMED, nothing written.
     - Scenario ethernet (tests/tb/scenarios.py), a 33-word set write
       refused with status 3, MALFORMED counted once, the shadow unchanged,
       and a commit with the 33-word checksum refused with result 4.
       Control-port unit testbench (tb_control_port), 33 and 50 words
       refused and nothing written.
     - covered
   * - Q3
     - The incompatibility with release 1.0 hosts was to be stated in two
       documents.
     - low
     - Stated once in the specification (Hosts written for release 1.0), and
       referred to from the operating guide.
     - Reading of the specification (Hosts written for release 1.0) and the
       operating guide (Polynomial sets) before the release run
     - covered
