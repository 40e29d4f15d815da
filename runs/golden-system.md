# System testbench of the image switching

`bash tests/system/run.sh` under Verilator 5.046: the golden top level, the
primary's control path (`tests/system/primary_path.sv`), the flash model, the
supervisor model and the configuration model, with one board second run in
100 us. The build takes about 4 minutes, and the three runs about 4 minutes
side by side.

## Result

The first complete run found one fault in the golden image's request engine:

```
system: tb_system fallback          48 passed, 2 failed
system: tb_system no_fallback       48 passed, 2 failed
system: planted next boot address caught (6 passed, 4 failed)
97 passed, 4 failed

  FAIL  golden image refuses a signal path register read with status 4 (got 5)
  FAIL  golden image refuses a signal path register write with status 4 (got 5)
```

The golden top level ends every register bus access with a bus error, and the
request engine turned a bus error into status 5. The request engine now
refuses, in the golden image, every register access outside the golden
image's own registers, and requests 0x03 to 0x08, with status 4 before they
reach the bus (`IMAGE_PRIMARY` of `request_engine`). The run after that fix:

```
system: 12 configurations, 0 fallbacks, 12 supervisor pulses
system: planted next boot address caught (6 passed, 4 failed)
101 passed, 0 failed
```

Each of the two runs makes 12 configurations. With the device fallback the
image that does not configure falls back once after 11 supervisor pulses in
all, and without it a twelfth pulse loads address 0.

The planted run loads a golden image that names address 0 as its next boot
address. Its automatic start reloads the golden image again, and the checks of
the primary image fail as they must:

```
config: loaded the  golden image from 000000, next boot 000000, at 3398000000
  FAIL  reload from the golden image loads the primary at 0x400000
```

## Failed runs on the way

The first build erased the flash after the testbench had written the images,
because both initial blocks ran at time 0. The testbench now writes the flash
10 ps later.

The supervisor model waited on `@(watchdog)`, which also woke at time 0 and
then at no later edge under Verilator, so every image was pulsed after the
first timeout. It now waits on both edges of the watchdog.

With test images of up to 570 bytes, a reload refused with status 7 and the
reload that followed it kept the engine busy with two checks of about 150 us
each. The heartbeat waits for the engine, the watchdog showed a gap over the
200 us supervisor time, and the golden image was reloaded by the supervisor
before it answered. On the board a check of the whole 4 MB region takes
1.07 s against the supervisor's 2 s, and the engine serves a due heartbeat
before the next request. The test images are now under 330 bytes (a check
takes about 85 us), which keeps that proportion.

## Not checked

The configuration model does not decode configuration frames. It reads the
header that ecppack writes and a short record in place of the frames, so the
real bitstreams are checked only by `flow/flash_image.py`. A hang is modelled
by stopping the oscillator of the primary's control path. The signal path of
the primary image is not simulated here, and the confirmation window is cut
to 10 board seconds.
