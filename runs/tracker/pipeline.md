# Tracker slice pipeline

The tracker slice (`rtl/core/tracker_slice.sv`) keeps the unacknowledged writes of one
fabric port in four tables in block RAM, and its free entries in a fifth, every word with
SECDED check bits. Requests, acknowledgments and reinsertions of overflow lines enter one
ordered pipeline: a bucket read, a walk of the bucket's chain in one of two walk
contexts, and a commit stage that reads, changes and writes the tables. Two engines
outside the ordered pipeline check acknowledgments ahead of it and free the detached
entries behind it.

## Tables

| Table | Words | Fields of a word | Bits with check bits | Block RAMs |
|---|---|---|---|---|
| Bucket | 2,048 | head node 12, node count 4, key of the head node 29 | 45 + 7 | 6 |
| Link | 4,096 | successor node 12, key of the successor 29 | 41 + 7 | 12 |
| Node | 4,096 | tail entry 12, head ordinal 12, live writes 13, stalled, resend, bucket 11 | 50 + 7 | 15 |
| Entry | 4,096 | generation 8, requester 6, seq 16, node 12, older entry 12, ordinal 12, listed, free | 68 + 8 | 19 |
| Entry pool | 4,096 | entry 12, generation 8 | 20 + 6 | 7 |

A key is line bits 39 to 12 and bit 0. The bucket fixes bits 11 to 1, so the key and the
bucket name the line. The word of a node in the link table describes the node's successor
in the chain, so the key of node k+1 comes with the read of node k and a chain of eight
nodes needs seven link reads after the bucket read. A chain holds at most 8 nodes. A line
with no place in a full bucket gets a node that is not chained and an entry on the 16-line
overflow list, which every probe searches beside the chain.

The outstanding writes of a line are listed under its node from the tail (youngest) back
through each entry's older-entry link. Each entry carries the ordinal it got when it was
listed, and the node carries the ordinal of its oldest live entry and the number of live
entries. An entry is live when its distance from the head ordinal (modulo 4,096) is less
than the live count. An acknowledgment detaches its entry and every older one by moving
the head ordinal past it, which takes one node write whatever the number of entries.
Ordinals are 12 bits. A detached entry is freed, cut entry first, before any entry detached
after it, so the ordinals of a node in use never span more than 4,096 and the test stays
exact. A node keeps its next ordinal when it is freed, in its free link word.

When a chained node of a bucket is freed, every overflow line of that bucket is marked, and
the oldest marked line is reinserted in a cycle with no request or acknowledgment to issue.
A reinsertion that has waited 32 cycles for such a cycle takes the next issue cycle of its
parity, and requests and acknowledgments wait meanwhile. One reinsertion is in flight at a
time. A reinsertion that finds the bucket full again, or
its line gone from the list, does nothing, and the line waits for the next freed node.

Free entries are handed out first in, first out. The entry pool is a queue of 4,096
words, each holding a free entry and the generation it last carried. Every freed entry
is appended at the tail, and the head refills a ready queue of four entries, with up to
four pool reads in flight. A write takes the entry at the head of the ready queue with
the next generation. An entry is handed out again only after every entry that was free
when it was freed. A stale acknowledgment therefore matches a live write only when it is
late by 256 reuses of its entry, each after at least as many allocations as there were
free entries (4,096 less the writes outstanding). With few writes outstanding that is
256 x 4,096 allocations at the port.

A freed entry is also held back for a quarantine of eight ticks of 5,760 cycles (512 us at
90 MHz). The pool tail is sampled at every tick into a shift register of nine samples, and
the head is read only up to the oldest, so an entry waits 512 to 576 us. A tag therefore
returns at the earliest 256 x 512 us = 131 ms after the free of its entry, whatever the
load. The sweep's entries are free at once, because the samples start at the end of the
sweep.

A free entry's word in the entry table holds its place in the pool (13 bits, in the
ordinal and bit 0 of the older-entry link) and a `free` flag, written by the sweep, the
reclaim walk and a recovery. An uncorrectable pool word starts a scrub, which reads the
entry table in cycles that the reclaim walk and the acknowledgment check leave free,
finds the free entry whose place is the lost one, and appends it to the pool again with
the generation of its word. Only one place is scrubbed at a time.

Free nodes are a list threaded through the link table. A ready queue of four nodes is
refilled from the list head, and a freed node goes straight to the ready queue when it
has room. Nodes carry no generation, so their order does not matter.

After a reset, a sweep writes every word of every table in 4,097 cycles, and the slice
takes no request or acknowledgment until it ends. The sweep fills the entry pool with
entries 0 to 4,095 in index order and generation 0, so the first write gets entry 0
with generation 1.

## Stages

Every table is read on one port and written on the other, and a read returns its raw word
two cycles later (block RAM and a fabric register). The syndrome of the raw word is
computed in that cycle, and the corrected word is ready one cycle later.

| Stage | Reads | Writes or decides |
|---|---|---|
| I0 | bucket word of the operation chosen for this cycle | hazard flags of that operation against every operation in flight, overflow list search for its line or node |
| I1 | registered hazard flags | the operation enters the walk context of the parity of its I0 cycle, or stays held and reads its bucket word again later |
| Walk, evaluate | raw bucket or link word, in the context's own cycle | key or node compare, link read of the next node from the raw pointer |
| Walk, check | syndrome of the word evaluated one cycle earlier | continue, finish, or evaluate the corrected word in the next own cycle |
| Result | finished walk | read or flush with no node: pushed to the read forward queue and done. Other operations: handed to the context's result register, in issue order |
| C0 | result registers, room in the output queues | the oldest result that has room enters C1. A write takes an entry, and a node when its line has none, from the ready queues |
| C1 | node word of the line's node (read, flush and write with a node, acknowledgment) | |
| C2, C3 | | block RAM and raw word |
| C4 | corrected node word | distance of the acknowledged entry from the head ordinal |
| C5 | node word, walk result | new node, entry, bucket and link words, outputs, overflow list changes |
| C6 | | forward of a write, stall output, detached segment, freed node, overflow list update, table words handed to the encoded write registers |
| C7 | | table writes reach the block RAM at the end of the cycle |

Walk context 0 owns the link read port in even cycles and context 1 in odd cycles, so a
walk step takes two cycles and the two walks never meet on the port. The free node list
reads the port in a cycle that neither context evaluates.

The commit stage does this at C5:

| Operation | Found | Effect |
|---|---|---|
| Read, flush | no node | forwarded at the end of its walk (class 0), no commit |
| Read, flush | node | stalled with the node, node marked stalled |
| Write | node, stalled or resend set | entry taken and kept unlisted, stalled with its tag and node |
| Write | node, neither set | entry listed at the tail with the next ordinal, forwarded (class 2, tag of epoch, generation, entry, and the node's tail as the write it supersedes when the node has a live write) |
| Write | no node, bucket below 8 nodes | new node at the head of the chain, entry listed, forwarded |
| Write | no node, full bucket | new node on the overflow list, entry listed, forwarded |
| Acknowledgment | entry live | head ordinal past the entry, segment of the detached entries to the reclaim walk, one delete counted |
| Acknowledgment | entry live, node left with no write, not stalled, not resend | as above, and the node is unlinked from its chain (or removed from the overflow list) and freed |
| Acknowledgment | entry live, node stalled | as above, node kept, and the release engine takes the node |
| Acknowledgment | entry not live | dropped, counted stale |
| Reinsertion | slot still waiting, bucket below 8 nodes | node linked at the head of its chain, slot removed |

Unlinking a node copies the node's own link word into its predecessor's (or the bucket
word's head), and the bucket's count drops by one. The walk of an acknowledgment therefore
reads the chain up to the node and the node's own word, except when the node is the last of
its chain, whose successor fields are never followed.

## Acknowledgment check

An acknowledgment whose epoch differs from the slice's is stale at once. Otherwise its
entry word is read: the entry must be listed and carry the tag's generation. Then its
node word is read: the entry must be live and the node word gives the bucket. An
acknowledgment that passes waits in a hold register for its I0, while the next one is
checked. These reads are not ordered against the commit stage, so C5 checks liveness again
on the node word it reads itself.

## Reclaim walk

A segment names its cut entry and the number of detached entries. The reclaim walk reads
each entry (about five cycles an entry), writes it back with its generation kept,
`listed` cleared, `free` set and its place in the pool, appends it with that generation to
the entry pool, sends its requester, seq and entry on the done output, and follows the
older-entry link. It has the entry read port
ahead of the acknowledgment check and uses the entry write port when C6 does not.

## Hazards

| Case | Handling |
|---|---|
| Any operation after an older one on the same bucket, one of them a writer (write, acknowledgment, reinsertion) | the later one is refused at I1 while the older is in a context, a result register or C1 to C7, and reads its bucket word again. Reads and flushes share a bucket |
| Operation checked at I0 while another is checked at I1 on the same bucket | counted only if the one at I1 went, so that two operations never refuse each other |
| Two node read-modify-writes on one node in C1 to C7 | only reads and flushes of one line can overlap, and their only change is to set `stalled`, so no bypass is needed |
| Stalls of one line | leave in issue order: results are handed over in issue order and the oldest takes C0 first |
| Forward of a read and of a later write to its line | the write commits after the read left its walk, and new reads leave the slice before writes |
| Read of the node list head written in the previous cycle | node refills wait one cycle after an addition to the list |
| Read of an entry pool word appended in the previous cycle | the word reaches the block RAM at the end of the next cycle, so the pool head is read only up to the tail of the cycle before |
| Entry freed while the entry ready queue has room | appended to the pool all the same, because passing it to the ready queue would hand it out ahead of older free entries |
| Write into a full bucket with the overflow list full | a write is taken only while the places on the list, in use or reserved by writes in flight, are fewer than 16. The slice then takes no request, and each request so held is counted |
| Read miss with a full forward queue | a request is taken only while the read forward queue keeps a place for each context |
| Write while fewer than two entries out of quarantine are left beyond those promised to the writes in flight | the write is not taken at the request port, and acknowledgments still issue, because a write waiting at C0 would hold them behind it in issue order |
| Overflow reinsertion that finds no spare issue cycle | after 32 cycles it takes the next issue cycle of its parity, and requests and acknowledgments wait |
| Release engine running | the engine counts as a writer of its bucket, C0 takes nothing, and each step uses C5 when C1 to C4 are empty |
| Stall record on its way when the line is examined | the engine waits until the stall output queue and the stall queue's intake are empty |

A request that meets an older operation on its bucket waits for that operation's table
writes. A read right behind a write to another line of a full bucket was measured at 44
cycles from its acceptance to its forward.

## SECDED in the walk

The walk uses the raw pointer of a word for the next link read and compares the raw key, and
the syndrome is checked one cycle later. A corrected word is evaluated again from its
corrected copy in the context's next own cycle, so each corrected word adds two cycles. A
word that cannot be corrected ends the walk there as if the chain ended before it; an
uncorrectable bucket word is taken as an empty bucket. An uncorrectable node word makes a
probe of its line stall and an acknowledgment stale, an uncorrectable entry word makes an
acknowledgment stale and ends its reclaim segment, an uncorrectable word of the node list
drops the rest of the list, and an uncorrectable entry pool word starts the scrub that
recovers its entry. Every such event is counted, and only a core reset restores the tables. Words are not
scrubbed, so a word with a single error is corrected, and counted, on every read.

## Measured budgets

| Figure | Result |
|---|---|
| Probe of a read, chain of 8, accepted to `fwd_valid` | 18 cycles (200 ns at 90 MHz) |
| The same with one corrected link word | 20 cycles |
| Read of an empty bucket | 4 cycles |
| Lookups on short chains | 2.0 cycles each |
| Writes to new lines | 6.0 cycles each (budget 15) |
| Acknowledgments | 10.9 cycles each (budget 15) |
| Mixed stream, 5 lookups to 1 write to 1 acknowledgment | 31.1 M lookups, 6.2 M inserts, 6.2 M deletes a second at 90 MHz |

A walk context holds an operation for four cycles when its walk reads only the bucket word,
and two more for each link word. The two contexts therefore limit the slice to about 45
million short operations a second, and the mixed stream above runs within 4% of that.

## Release of stalled requests

A request that must wait leaves C6 as a stall record, with its node and, for a write, its
tag and classifier slot, through the 16-place stall output queue into the port's stall
queue (`rtl/core/stall_queue.sv`). The stall queue keeps 128 records, a circular list of
records for each node in arrival order (the tail of each node in a 4,096-word memory, the
head being the tail's successor), and a 16-word payload slot for each record. It copies a
stalled write's payload out of its classifier slot, in cycles when the port transmitter
does not read the classifier buffers, frees the classifier slot and then appends the
record to its node's list.

An acknowledgment that reaches C5 with its entry live and its node stalled deletes as
usual, keeps the node, and hands the node word it writes and its walk result to the
release engine. The engine holds the acknowledgment's bucket like an operation in flight,
and C0 takes no operation while it runs. It first waits until C1 to C5 are empty, the
stall output queue is empty and the stall queue has appended its last record, so every
record of the line is in the line's list (design review row 21, by waiting rather than
by bypass). It then asks the stall queue for the list's head and steps through it. Each
step enters C5 directly, with the engine's copy of the node word in place of the node
read, and does one of these:

| Head | Node | Effect at C5 |
|---|---|---|
| write | any | entry listed at the tail with the next ordinal, live count up by one, forwarded with class 2, its stall slot and the write it supersedes, popped |
| read or flush | no live write | forwarded with class 1, popped |
| read or flush | live writes | nothing, the examination ends |
| none | | the examination ends |

An examination that empties the list clears `stalled`, and a node that is then left with
no live write is freed and unlinked as an acknowledgment frees it, from the walk result of
the acknowledgment. A step takes about three cycles. Released requests enter the write
forward queue in list order, so a released read or flush can wait behind writes of other
lines, but never behind a write of its own line, which would have to be outstanding. The
port transmitter reads a released write's payload from the stall queue and frees the
stall slot after the last word. The stall queue frees a read or flush record when it is
popped.

Only one acknowledgment is between C1 and C5 at a time, so the engine is free whenever
an acknowledgment reaches C5. The slice takes a request only while the stall queue has
more free records than the stall output queue holds and the probes in flight could add,
so the stall queue never holds back a stall record and the engine's wait ends.

`resend` is still never set, because retention is not built.
