# Payload retention and resend

The retention units sit in each fabric port's transmit stream and write every
first copy of a WRITE to its SRAM slot. A live entry whose copy entered the
crossing longer ago than RESEND_TIMEOUT is read back and resent, unless a
newer write of its line has entered the crossing since, and the slice's delete
ends the entry at once. The SRAM controller runs on the real pins, and the
testbench has two part models that check setup and hold at their pins.

## Unit tests

| Test | Result |
|---|---|
| `make retention-test` (written from the specification, apart from the RTL) | 1,915 checks pass on seed 1 |
| `make tracker-supersede-test` (the same) | 7,721 checks pass |
| `make sram-dev-test` (BURST 10) | 40 checks pass |
| `make core-dev-test`, port transmit supersede fields | 8 checks pass |

The retention test first found two faults in the unit: `in_ready` was high in
reset, and a word was withdrawn in mid-message when a resend read took the last
command place. Both were fixed before the run above. It was also seen to fail
on eleven faults planted in a behavioural stand-in of the unit (never resend,
drop the tenth beat, ignore a supersede, ignore a free during the read-back and
others).

## Top level

`make tb-resend` with RESEND_TIMEOUT set to 20 us over the management port:

| Case | Seed | Resend copies (port 0, 1) | Checks |
|---|---|---|---|
| resend: acknowledgments lost | 41 | 3, 3 | 460 pass |
| resend_late: acknowledgment after the resend | 42 | 4, 4 | 631 pass |
| resend_race: acknowledgment while the resend waits to cross | 43 | 4, 4 | 629 pass |
| resend_supersede: a read and a write of the line while its resend waits | 44 | 21, 27 | 1,148 pass |
| lost_link: each forwarded clock lost and each link retrained with writes outstanding | 45 | 4, 4 | 1,078 pass |

The first run of these cases, with the slice's supersede field tied to 0,
failed on "resent WRITE was superseded by a newer write of its line" and on
reads that returned old data, so the checker catches a copy behind a newer
write at the pins.

## Resources

`make synth` of commit be6e143: 45,062 LUT4 and 3,980 CCU2C (53,022 LUTs
estimated), 40,701 flip-flops and 195 of 208 DP16KD. Each retention unit
takes 4 DP16KD for its state, and the SRAM controller 8 for its data FIFOs.

## Not run

The SRAM load at the pins was measured only in the controller's own testbench
(`runs/sram/record.md`), not in a long top-level run. A resend whose payload
has an uncorrectable word and an SRAM reset in mid-traffic were not run at the
top level.
