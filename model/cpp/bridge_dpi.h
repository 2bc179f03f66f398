// Testbench link to the transaction model
#pragma once
#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

// Headers are 3 words (header bit 32w+b in word w bit b), data 16 words (data byte 4w+j in word w bits 8j+7:8j).
// The types match DPI open arrays of bit[95:0] and bit[511:0] (svBitVecVal is uint32_t).

// set up a scenario by name with a seed; returns 0 on success
int bm_configure(const char* scenario, int seed);

// advance model time (picoseconds); host and fabric timers run on it
void bm_tick(long long time_ps);

// host side of requester link `link` (0, 1)
int  bm_host_pull(int link, uint32_t* header, uint32_t* data);        // 1: a message to send now, filled in
int  bm_host_push(int link, const uint32_t* header, const uint32_t* data); // message the bridge sent; 0 ok, 1 mismatch
void bm_host_credit(int link, int pool, int total);                  // credit total received from the bridge
void bm_host_charge(int link, int pool);                             // credit taken by a request sent outside the scenario
void bm_host_restart(int link);                                      // the host's link end took an ANSWER
int  bm_host_replies(int link);                                      // responses and FENCE_DONE the host still expects

// fabric side of fabric link `port` (0, 1)
int  bm_fabric_push(int port, const uint32_t* header, const uint32_t* data); // message the bridge sent; 0 ok, 1 mismatch
int  bm_fabric_pull(int port, uint32_t* header, uint32_t* data);       // 1: a message to send now, filled in
void bm_fabric_credit(int port, int pool, int total);                // credit total received from the bridge

// bridge events the testbench observes
void bm_core_reset(void);                                            // a core reset was applied

// end of run
int  bm_done(void);      // 1 when the scenario has sent everything and every expected message was seen
int  bm_errors(void);    // mismatches so far
void bm_summary(void);   // prints counts and the first mismatches
const char* bm_last_error(void);

// optional: each message entering the transmit stream of fabric link `port` (core side), with its class
// (0 new read/flush, 1 released read/flush, 2 write); once called for a port, every message there is checked
void bm_fabric_tap(int port, const uint32_t* header, const uint32_t* data, int msg_class);

// credit totals the testbench's far ends grant the bridge
int  bm_host_grant(int link);                                        // pool 0: frames to the host
int  bm_fabric_grant(int port, int pool);                            // pool 0: READ/FLUSH frames, 1: WRITE frames

// a resend of an entry of fabric port `port` has started (its payload is being read back)
void bm_resend_started(int port, int entry);
int  bm_resends(int port);                                           // resend copies seen on fabric link `port`

// scenario settings for the bridge side
// pin measurements the scenario asks for: bit 0 latency, bit 1 read rate (port in bits 7:4), bit 2 responses
int  bm_measurements(void);
long long bm_resend_timeout_ps(void);                                // resend timeout to program, 0 for none
int  bm_reset_request(void);                                         // 1 once when a core reset should be applied now
int  bm_fabric_count(int port, int type);                             // messages of a type sent on fabric link `port`
int  bm_overflow_writes(void);                                       // writes the scenario puts on port 0's overflow list

// time a READ_RESP or FLUSH_DONE spends between the fabric model and host `link`: the longest since the last
// restart, or longer if one sent by the fabric is still on its way
long long bm_response_wait(int link);
void bm_response_wait_restart(void);
void bm_set_merge_window(long long time_ps);                         // see the checker's merge window

// expected counter range: lookups, inserts, deletes, stale_acks, stalls, released, overflow_waits (index = port),
// window_errors, messages_dropped (index = link); returns 0 when the counter is known
int  bm_counter_bounds(const char* name, int index, long long* low, long long* high);
const char* bm_first_error(void);                                    // first mismatch, usually the cause
int  bm_check_end(void); // counts every unmet expectation as a mismatch once, returns bm_errors()
int  bm_finish(void);    // bm_check_end, then bm_summary

#ifdef __cplusplus
}
#endif
