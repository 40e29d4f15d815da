# Soak run of the top-level testbench

The soak scenario runs the board top level for 520 fine blocks in Verilator and
compares every transmit frame with the bit-exact model. Set 1 (V = 9) is
committed for block B+2 and set 2 for block B+262. Between them the four beams'
delays sweep from 0.9 to 31.2 samples, so the whole-sample delay steps 97 times
(22, 31, 15 and 29 steps on beams 0 to 3), and the fringe phase of every stream
wraps many times. The model checked its accumulated phase against P(tau35) in
198,144 stream blocks while it wrote the vectors.

## Run

```
make soak
```

The run used the committed design (e97f47e) with this testbench, because other
RTL files were being changed in the working tree at the time.

| Item | Value |
|---|---|
| Length | 520 blocks, 16,640 slots, 19 ms of board time |
| Frames compared in full | 98,112 (24,528 per lane) |
| Frames compared by header | 1,728 (the first blocks, whose window reaches before the start) |
| Register checks | 69 (engine state around the switch, lane counters and `LOAD_COUNT` at the end) |
| Largest output link skew | 0 ns over 524 blocks |
| Longest time without a watchdog edge | 20 us (scaled heartbeat) |
| Result | PASS |
| Run time | 1,454 s: 71 s build, about 8 min for the model's vectors, 984 s of simulation (26 us of board time per second) |

```
tb: lane 0 block a20 done at 9870496 ns, 12240 full and 432 header frames so far
tb: output link skew at most 0 ns, block 0, over 524 blocks on all four links, 0 block starts not on every link
tb: watchdog through the run: 950 edges in 18991 us, longest time without an edge 20000 ns
PASS soak: 98112 frames compared in full, 1728 by header, 69 register checks
```

Nothing failed. The soak has no link events, resets or timebase loads, and the
capture unit is not armed. Those are covered by the shorter CI scenarios.
