# Domain resets and the in-reset flags of the crossings

Every clock domain is now reset alone in mid-traffic by `make tb-resets`, and
an access waits on the port behind it as the reset ends. The handshake
register and the register crossing pair gained the in-reset flag of their
destination, so a source starts no request toward a domain in reset and a
domain in reset answers none.

## Flags of the handshake crossings

The receive-state and credit-total handshakes of each link endpoint, the
epoch and resend-timeout crossings and the RESET_CAUSE clearing crossing used
to toggle their requests into a domain in reset and rely on the destination
holding them. Each destination now registers its in-reset level, which
crosses back through two flip-flops, and the source waits while it or its own
reset is set. The credit totals still cross during a core reset, because they
restart at the pool sizes as the reset starts.

`make crossing-reset-test` drives a handshake register and a sender and
receiver pair on random clocks, with resets of either side, of both, and a
write made while the destination is in reset:

| Run (commit 6aede37) | Result |
|---|---|
| `make crossing-reset-test`, 6 seeds | 11,884 checks pass, under 10 s |
| `make crossing-reset-planted`, destination answers in reset | caught, 128 to 167 checks fail |
| `make crossing-reset-planted`, sender ignores the receiver's flag | caught, 75 checks fail |

A write to the resend timeout during a core reset used to land in the first
core cycle after the reset. It now leaves the management port once the
core's flag has crossed back, and lands 9 core cycles after the reset, so
`make mgmt-dev-test` now allows up to 12 (17,430 checks pass). A request that
was already on its way when the reset began is still answered in the first
cycle, which the unit test checks at every reset.

`make synth` and `make cdc` on commit 03a169a list 733 of 733 crossings.
The flag synchronizers needed two new rows, and without them the check
reports 7 unlisted crossings. Synthesis gives 55,612 LUT4, 5,238 CCU2C,
49,561 flip-flops and 195 DP16KD.

## Top-level cases

Each case of `tests/cases/tb_resets.txt`, `tb_short.txt` and `tb_resend.txt`
was run with the binary of `make tb` on commit e28fc5c, four at a time. The
assertions that no port moves a transfer or handshake while its domain is in
reset held in every run.

| Case | Access as the reset ends | Checks | Result |
|---|---|---|---|
| `no_collide bridge 13` | ID0 read, latch pulse sampled in the first `mgmt_clk` cycle | 1,163 | pass |
| `resend sram 14` | SRAM command taken in the first core cycle with the flag clear | 442 | pass |
| `no_collide mgmt 15` | SCRATCH read, strobe sampled in the port's first cycle | 1,098 | pass |
| `no_collide receive 16` | a frame in the far end's first column, on each of the four links | 1,101 | pass |
| `no_collide retrain 3` | frames as the stopped clocks return | 1,072 | pass |
| `no_collide transmit 4` | frames waiting at the transmit crossings | 1,087 | pass |
| `no_collide core 5, 7 to 12` | a lane entry taken in the first cycle after the endpoint's copy of the reset | 1,119 to 1,150 | pass |
| `resend sram_long 17` | SRAM command taken in the first core cycle with the flag clear | 437 | fail, 4 checks |

`make tb-resets` therefore passes 13 of its 14 cases, and the cases of
`make tb` (4 of 4) and `make tb-resend` (5 of 5) pass on the same binary.
`make link-test` passes with 401,409 checks once the requester loopback waits
1 us before it compares the rate grant's received counts with the reads it
saw published. It compared them in the cycle after the last read, before the
count had stepped, and failed on 81 reads against a count of 0 (mod 16) when
the start-up timing of the handshakes moved. `make mgmt-dev-test` passes with
17,430 checks.

After the whole-bridge reset RESET_CAUSE reads 0x10, SCRATCH and EPOCH read
0, every link comes back through SYNC within 3 us, EPOCH 0 reaches the hosts
47 us after the reset, and the new traffic passes a model that knows nothing
from before the reset. In the SRAM case, reset from 59.2 to 62.4 us, four
acknowledgments were lost and four writes were read back through the pins
and resent, each with its payload checked by the model.

## Misses

A requester link's header lanes open in the third core cycle after the core
reset ends, behind the endpoint's two-stage copy of the reset
(`core_hold`), so the first-cycle check of the core cases looks at the first
cycle after that copy ends. Before the integrated tree moved the check there,
every core case failed it with nothing offered. The fabric links' receive
queues are flushed by the reset, so no frame waits there.

On commit 6aede37, before the last integration, `no_collide core 12` stopped
with 10 writes of fabric port 1 never forwarded and 7 fences never completed,
while the tree without these changes passed it. It passes on e28fc5c, after
the integrated tree changed the read crossing's decided count at a core
reset. The cause was not found.

An SRAM reset longer than the resend timeout (`resend sram_long 17`, 101 us
against 20 us) makes one write of each port leave twice:

```
162.713 us: fabric 0: WRITE resent 1.156 us after its last copy entered the crossing
162.833 us: fabric 1: WRITE resent 1.133 us after its last copy entered the crossing
```

Retention records a write's departure time when word 2 of its header enters
the unit (`first_copy_event`), and during an SRAM reset the write then waits
at its payload words, so its age has passed the timeout before its first copy
reaches the crossing. This was read from the RTL, not traced. Taking the
time as the last word leaves, or holding the header until the SRAM is out of
reset, would fix it. It was first seen when the testbench, with a planted
fault in its own release condition, held the SRAM reset for 203 us.

The first-cycle checks of the new cases were each seen to fail on a bad
input: a latch pulse raised 100 ns after the reset ends fails the
management and whole-bridge checks, and the receive check failed (3 of 4)
in an earlier version of the case, whose far end had spent its credit before
the reset ended. The SRAM first-cycle check was not seen to fail: releasing
the reset while no command waited still found one offered in the first
cycle.

## Slot free held through a core reset

`no_collide core_then_restart 50` failed 107 us after its core reset, once
the hosts' writes of the new epoch reached fabric port 1:

```
167.183 us: fabric 1: WRITE data differs from the host's: sent 4221180b..., expected e39ee418...
182.113 us: fabric 1: WRITE data differs from the host's: sent 8b1f1391..., expected 4221180b...
```

Each WRITE left with the whole payload of the next WRITE of its requester
link and port. Port transmit registers the free of a write's classifier slot,
or of a released write's stall record, as it reads the last payload word, and
that register (`stage_free`) had no reset. The core reset fell in the cycle
after the last word of the write in slot 0 of requester link 0, port 1, so the
free stayed asserted through the reset and the decoder took it in the first
cycle after. The decoder had restarted at slot 0 with an empty free queue, so
slot 0 was counted twice. Once the 32 fresh slots were used the free queue
held 33 entries in 32 places, and two writes were given slot 7. The second
payload overwrote the first before it left, and the second write then waited
for a filled flag that the first write's free had cleared, so the port's
writes stopped. A stall record freed the same way raises the stall queue's
free count by one. The trace came from a copy of the RTL with `$display` in
the payload queue, the copier and the decoder. In the same run the payload
queue dropped the one unfinished payload of link 0, port 0 as specified.

The register is now cleared with `stage_valid`, in the transmitter of each
port. The testbench of 9d01d6b does not build (the link partner declares
`count_epochs` twice), so both columns use the testbench of 86f21ba.

| Run | 9d01d6b | 3cdd9ce |
|---|---|---|
| `no_collide core_then_restart 50` | fail, 11 checks, stopped at 397 us | pass, 1,143 checks |
| `no_collide core_then_restart` 33, 51, 52, 53 | pass | pass, 1,139 to 1,158 checks |
| `make tb-resets`, with seed 50 added | not run | 20 of 20 |
| `make tb` | not run | 4 of 4 |
| port transmit unit test, reset in the cycle of a free | 2 of 16 checks fail | 16 of 16 |
| `port_transmit` out of context, seeds 1, 2 and 3 | 197.2, 192.0, 198.2 MHz | 185.2, 181.0, 196.3 MHz |

The unit keeps 547 LUTs and 425 flip-flops, and its worst path is still the
busy flag into the filled flag's slot choice. `make ooc-core` stops at
`payload_retention`, which this change does not touch, at 109.4 MHz against
120 MHz. The other nine core units meet the target.

## Slice lookups across a core reset

`response_excess none 33 3000` of `make tb-long` failed on 226e840 with the
slice's lookup counter one below the reads and flushes seen at the fabric
pins:

```
[1857033262] FAIL: counter lookups 0 is 1174, expected 1175 to 1179
```

The slice counted a lookup two cycles after the read's push into its read
forward queue, through two event registers that the core reset cleared, and
it stopped counting during the reset. A read pushed in cycle N leaves the
queue for the fabric link's read crossing at the end of cycle N + 1. When the
core reset started in cycle N + 2, the crossing kept the read and sent it, as
the specification requires, but its lookup was lost. A trace of the failing
seed showed the lookup register set in the first reset cycle at 275.574 us,
during the third of the four core resets. The interface document counts
every READ and FLUSH probe at +0 and keeps the counters through a core reset,
so the model's bound was right and the slice was changed. Its lookup events
are now cleared only by the whole-bridge reset, those registered before a
core reset are still counted, and none is taken during it.

`make tracker-dev-test` gained a case that starts a core reset two cycles
after a read's push, with the counters kept. It failed on the slice of
226e840 (`lookup of that read counted across the core reset (0, expected 1)`)
and passes on the change.

| Run | 226e840 | With the change |
|---|---|---|
| `response_excess none 33 3000` | fails, slice 0 at 1,174 of 1,175 to 1,179 | passes |
| `response_excess none 43 3000` | passes | passes |
| `response_excess none 53 3000` | not run | passes |
| `response_excess none 63 3000` | not run | passes |
| `make tracker-dev-test`, seed 1 | 39,061 passed, 1 failed (the new case) | 39,062 passed, 0 failed |
| `make tb` | not run whole, `no_collide errors 2` fails | 3 passed, 1 failed (`no_collide errors 2`) |
| `make model-test` | not run | 39 passed, 0 failed |
| core-reset cases of `make tb-long` (`short core` 17, 21, 22, 23, `reset none 14`, `core_counters none 32`) | not run | pass |
| `make tracker-pool-test`, `tracker-limits-test`, `tracker-supersede-test`, `tracker-full-test`, `tracker-release-test` | not run | pass |
| `make ooc-tracker`, seed 1, 120 MHz | 130.9 MHz, 8,669 LUT4, 7,528 FF | 123.2 MHz, 8,595 LUT4, 7,528 FF |

The critical path of the changed slice on seed 1 runs from `write_taken`
through the side queue's room into the bucket RAM's read address and holds no
lookup logic, so the lower figure is taken as placement spread. Only seed 1
was run.

`make tb` fails `no_collide errors 2` on the LINK_STATUS poll (requester link
0 and fabric link 1 not seen waiting after their NAKs) on 226e840 and on the
change alike. Moving the new development case ahead of the random traffic
shifts that traffic's random stream by two draws, and two reads then stall
where the test's model expects them forwarded. The same two stalls appear
with the case in that place on the slice of 226e840, and with two unused
draws in its place on the changed slice, so the case runs last. The cause
was not looked into.

## Not run or not checked

- The far ends restart their links with the whole-bridge reset. The
  specification's case, in which they keep their state and replay frames
  that the bridge had not committed, is not run. In that case an old
  WRITE_ACK can reach the bridge after the reset, and the restarted epoch and
  generations may let it match a new write.
- A receive-domain frame is started in the far end's first column after the
  reset, which reaches the pins 17 ns or less after it, not in a chosen
  `rx_clk` cycle.
- The counter snapshots and interrupt toggles have no in-reset flag.
- `make cdc-routed` and place and route were not run.
