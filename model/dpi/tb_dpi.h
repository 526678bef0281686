// DPI-C functions of the model for the testbenches
#pragma once

#ifdef __cplusplus
extern "C" {
#endif

// Register values the expected records are computed with; call before tb_gen_start (defaults are the reset values)
void tb_set_cuts(int chi2_cut, int pivot_floor, int share_frac);

// Generate events (mode 0 clean, 1 mixed, 2 short frames, 3 large) and queue them on the four links; returns the candidate count
int tb_gen_start(int seed, int mode, int events);

// Release one event every `symbols` symbol times on every link, 0 for as fast as the links allow; call before tb_gen_start
void tb_gen_pace(int symbols);

// Next symbol time of a link as its source sends it: lane n's 10-bit code (bit a first) at bits 10n+9..10n
unsigned long long tb_link_next(int link, int throttle, long long now_ns);

// Flip one payload bit of the link's next frame that carries data; that frame's candidates are then expected lost
void tb_link_corrupt(int link);

// One 36-bit word decoded from the output link, in arrival order
void tb_out_word(unsigned long long word, long long now_ns);

// Records of one event against a normal close: 0 trailer not seen yet, 1 trailer as expected, 2 trailer differs, -1 no such event
int tb_event_result(int number, int* matched, int* missing, int* unexpected);

// Totals over every event so far; returns missing + unexpected + differing trailers
int tb_totals(int* matched, int* missing, int* unexpected, int* lost, int* alone);

// Largest time from a candidate's last word at the input pins to its record at the output
long long tb_latency_max_ns(void);

// Directed events: an empty bench whose events come from tb_gen_event, built from the clean mode's candidates
int tb_gen_directed(int seed);

// Queue one event now on the four links: `clean` candidates with a hit on every layer and `few` with hits on
// layers 0 to 4 only, dealt to the links in turn; returns the event's number
int tb_gen_event(int clean, int few);

// Queue one event now with counts[n] clean candidates on link n, each cut to hits[n] hits (6 to 12) by dropping
// layers in a fixed order; returns the event's number
int tb_gen_event_links(const int* counts, const int* hits);

// A draw from 0 to bound - 1 of the directed bench's own generator, seeded by tb_gen_directed
int tb_gen_draw(int bound);
// Queue one event now with one clean candidate on each link whose bit is set in `link_mask`; returns its number
int tb_gen_event_mask(int link_mask);

// Hold the groups of each directed event queued from now on for `symbols` symbol times on this link (0 for none)
void tb_gen_delay(int link, int symbols);

// 1 once every link's source has sent everything queued
int tb_link_idle(void);

// Per-event account for cases that cannot be compared with the model record for record; fills counts
// (indices below) and returns 1 with the trailer seen, 0 without, -1 for no such event
enum {
  kAccCandidates, kAccSent, kAccGroup, kAccAlone, kAccTimeouts, kAccLate, kAccWrong, kAccDuplicates,
  kAccUnrecorded, kAccLateMissing, kAccLateEarly, kAccLatencyMaxUs, kAccTrailer, kAccTrailerRecords, kAccGhosts,
  kAccEventFlags, kAccLinkMask, kAccAnnounced, kAccTrailerUs, kAccModelTracks, kAccUnmasked, kAccountFields
};
int tb_event_account(int number, int* counts);

// The same account over the candidates and records of the links in `link_mask` only; the trailer fields are the
// whole event's
int tb_event_account_links(int number, int link_mask, int* counts);

// Time at which a link's source sent the last symbol of an event's end-of-event word; -1 before that, for a word
// sent in a corrupted frame, or for no such event
long long tb_eoe_sent_ns(int number, int link);

// Time at which a link's source sent the last symbol of a candidate ({link, index} as in a record); -1 before
// that, for a candidate sent in a corrupted frame, or for no such event
long long tb_cand_sent_ns(int number, int candidate);

// The same for the candidate of a record's first word, its event taken as for the scoreboard at that moment
long long tb_record_sent_ns(unsigned long long first_word);

// Candidates of one link and event sent at or after after_ns (in *sent), and how many of them have a record equal
// to the model's but for FLAG_ALONE and FLAG_LATE (returned); -1 for no such event
int tb_link_recorded(int number, int link, long long after_ns, int* sent);

// Field-table entry of a region, as the flash holds it
unsigned long long tb_table_entry(int region);

#ifdef __cplusplus
}
#endif
