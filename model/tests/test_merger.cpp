// Unit tests: event merger closing rules
#include <algorithm>

#include "check.hpp"
#include "merger.hpp"
#include "records.hpp"

using namespace trkfit;
using records::flagged;
using records::kAll;
using records::track;

namespace {

unsigned trailer_flags(const OutputGroup& g) { return unsigned(bits(g.words.back(), 11, 0)); }
unsigned trailer_missing(const OutputGroup& g) { return unsigned(bits(g.words[g.words.size() - 2], 33, 30)); }
unsigned trailer_records(const OutputGroup& g) { return unsigned(bits(g.words[g.words.size() - 2], 27, 16)); }

Result at(Result r, uint32_t commit) {
  r.commit = commit & 0xFFFFF;
  return r;
}

void normal_close() {
  Merger m;
  uint64_t t = 1000;
  m.end_of_event(0, eoe_word(7, 2), t);
  m.end_of_event(1, eoe_word(7, 1), t + 5);
  m.end_of_event(2, eoe_word(7, 0), t + 9);
  m.end_of_event(3, eoe_word(7, 0), t + 12);
  CHECK(m.out.empty() && m.open_events() == 1);
  m.result(at(track(7, 0, 0, kAll, 10, 5), 900), t + 200);
  m.result(at(flagged(7, 1, 0, kFlagChi2), 905), t + 210);
  CHECK(m.out.empty());
  m.result(at(track(7, 0, 1, 0x03F, 10, 1), 910), t + 400);  // short clone of the first
  CHECK(m.out.size() == 1 && m.open_events() == 0 && m.store_used() == 0);
  const OutputGroup& g = m.out[0];
  CHECK(g.event == 7 && !g.alone && g.time == t + 400);
  CHECK(g.words.size() == 4 + 2 + 2);
  CHECK(trailer_flags(g) == 0 && trailer_missing(g) == 0 && trailer_records(g) == 2);
  CHECK(bits(g.words.back(), 35, 24) == 3 && bits(g.words.back(), 23, 12) == 1);
  CHECK(m.ghosts == 1);
}

void empty_event() {
  Merger m;
  for (unsigned l = 0; l < 4; ++l) m.end_of_event(l, eoe_word(3, 0), 50 + l);
  CHECK(m.out.size() == 1 && m.out[0].words.size() == 2 && m.out[0].time == 53);
}

// A link past the skew allowance is marked missing, and the event closes on the returns
void skew_marks_missing() {
  Merger m;
  uint64_t t = 10000;
  for (unsigned l = 0; l < 3; ++l) m.end_of_event(l, eoe_word(9, 1), t);
  for (unsigned l = 0; l < 3; ++l) m.result(at(track(9, l, 0, kAll, 100 * l, 3), uint32_t(t - 50)), t + 300);
  m.advance(t + kSkewAllowance - 1);
  CHECK(m.out.empty());
  m.advance(t + kSkewAllowance);
  CHECK(m.out.size() == 1);
  if (!m.out.empty()) {
    CHECK(trailer_flags(m.out[0]) == kEvSkew && trailer_missing(m.out[0]) == 0x8);
    CHECK(trailer_records(m.out[0]) == 3);
  }

  // The late link's end-of-event word is then dropped and its result goes alone
  m.end_of_event(3, eoe_word(9, 1), t + kSkewAllowance + 10);
  CHECK(m.late_eoe == 1 && m.open_events() == 0);
  m.result(at(track(9, 3, 0, kAll, 900, 3), uint32_t(t)), t + kSkewAllowance + 400);
  CHECK(m.out.size() == 2 && m.out[1].alone && (bits(m.out[1].words[0], 33, 28) & kFlagAlone));
}

// The skew allowance does not close an event whose candidates are still out
void skew_then_returns() {
  Merger m;
  uint64_t t = 0;
  for (unsigned l = 0; l < 3; ++l) m.end_of_event(l, eoe_word(1, 1), t);
  m.result(at(track(1, 0, 0, kAll, 0, 3), 0), 100);
  m.advance(kSkewAllowance + 10);
  CHECK(m.out.empty());
  m.result(at(track(1, 1, 0, kAll, 300, 3), 0), kSkewAllowance + 20);
  CHECK(m.out.empty());
  m.result(at(track(1, 2, 0, kAll, 600, 3), 0), kSkewAllowance + 30);
  CHECK(m.out.size() == 1 && m.out[0].time == kSkewAllowance + 30 && trailer_flags(m.out[0]) == kEvSkew);
}

// A lost candidate: the event still closes at the deadline from its first end-of-event word
void deadline_from_eoe() {
  Merger m;
  uint64_t t = 5000;
  for (unsigned l = 0; l < 4; ++l) m.end_of_event(l, eoe_word(11, l == 2 ? 1 : 0), t + l);
  m.advance(t + kEventDeadline - 1);
  CHECK(m.out.empty());
  m.advance(t + kEventDeadline);
  CHECK(m.out.size() == 1 && trailer_flags(m.out[0]) == (kEvDeadline | kEvMissing));
  CHECK(trailer_records(m.out[0]) == 0 && bits(m.out[0].words.back(), 35, 24) == 1);
}

// The deadline also runs from the oldest candidate's commit time
void deadline_from_commit() {
  Merger m;
  uint64_t t = 2000000;
  m.end_of_event(0, eoe_word(12, 2), t);
  m.result(at(track(12, 0, 0, kAll, 0, 3), uint32_t(t - 20000)), t + 10);
  m.advance(t - 20000 + kEventDeadline - 1);
  CHECK(m.out.empty());
  m.advance(t - 20000 + kEventDeadline);
  CHECK(m.out.size() == 1 && (trailer_flags(m.out[0]) & kEvDeadline) && (trailer_flags(m.out[0]) & kEvMissing));
}

void window_full() {
  Merger m;
  for (unsigned e = 0; e <= kEventWindow; ++e) m.end_of_event(0, eoe_word(e, 1), 10 + e);
  CHECK(m.open_events() == kEventWindow && m.evicted == 1);
  CHECK(m.out.size() == 1 && m.out[0].event == 0 && (trailer_flags(m.out[0]) & kEvEvicted));
}

// The window entry is the event number modulo 512, so an event evicts the one in its own entry however few are open
void window_entry() {
  Merger m;
  for (unsigned e : {3u, 4u, 5u}) m.end_of_event(0, eoe_word(e, 1), 10 + e);
  m.end_of_event(0, eoe_word(3 + kEventWindow, 1), 100);
  CHECK(m.evicted == 1 && m.open_events() == 3);
  CHECK(m.out.size() == 1 && m.out[0].event == 3 && trailer_flags(m.out[0]) == (kEvEvicted | kEvMissing));
  m.end_of_event(0, eoe_word(1000, 1), 110);
  CHECK(m.evicted == 1 && m.open_events() == 4);
}

// A track past the last share position of its event goes alone, and flagged records still join
void event_tracks() {
  Merger m;
  const unsigned n = kEventTracks;
  for (unsigned l = 0; l < 4; ++l) m.end_of_event(l, eoe_word(21, l == 0 ? n + 3 : 0), 0);
  for (unsigned i = 0; i <= n; ++i) m.result(at(track(21, 0, i, kAll, 20 * i, 3), 0), 10 + i);
  CHECK(m.store_full == 1 && m.alone == 1 && m.store_used() == n);
  CHECK(m.out.size() == 1 && m.out[0].alone && bits(m.out[0].words[0], 21, 12) == n);
  m.result(at(flagged(21, 0, n + 1, kFlagChi2), 0), 1000);
  CHECK(m.store_full == 1 && m.store_used() == n + 1);
  m.result(at(track(21, 0, n + 2, kAll, 9000, 3), 0), 1010);
  CHECK(m.store_full == 2 && m.out.size() == 3);
  if (m.out.size() == 3) {
    CHECK(m.out[1].alone && trailer_flags(m.out[2]) == kEvStoreFull && trailer_records(m.out[2]) == n + 1);
  }
}

void store_full() {
  MergerSettings s;
  s.store = 3;
  Merger m(s);
  for (unsigned l = 0; l < 4; ++l) m.end_of_event(l, eoe_word(20, l == 0 ? 4 : 0), 0);
  for (unsigned i = 0; i < 4; ++i) m.result(at(track(20, 0, i, kAll, 1000 * i, 3), 0), 100 + i);
  CHECK(m.store_full == 1 && m.alone == 1);
  CHECK(m.out.size() == 2 && m.out[0].alone && !m.out[1].alone);
  CHECK(trailer_flags(m.out[1]) == kEvStoreFull && trailer_records(m.out[1]) == 3);
}

// A link that is not locked is not waited for, and rejoins at the next event that opens
void unlocked_link() {
  Merger m;
  m.set_locked(2, false, 0);
  for (unsigned l : {0u, 1u, 3u}) m.end_of_event(l, eoe_word(30, 0), 10);
  CHECK(m.out.size() == 1 && trailer_flags(m.out[0]) == kEvUnlocked && trailer_missing(m.out[0]) == 0x4);

  m.end_of_event(0, eoe_word(31, 0), 20);
  m.set_locked(2, true, 25);
  for (unsigned l : {1u, 3u}) m.end_of_event(l, eoe_word(31, 0), 30);
  CHECK(m.out.size() == 2 && trailer_missing(m.out[1]) == 0x4);

  for (unsigned l : {0u, 1u, 3u}) m.end_of_event(l, eoe_word(32, 0), 40);
  CHECK(m.out.size() == 2);
  m.end_of_event(2, eoe_word(32, 0), 50);
  CHECK(m.out.size() == 3 && trailer_flags(m.out[2]) == 0);

  // Lock lost while the event is open: stop waiting at once
  for (unsigned l : {0u, 1u, 3u}) m.end_of_event(l, eoe_word(33, 0), 60);
  m.set_locked(2, false, 70);
  CHECK(m.out.size() == 4 && m.out[3].time == 70 && trailer_flags(m.out[3]) == kEvUnlocked);

  // A link that loses lock and relocks while an event is open stays excluded from it
  m.set_locked(2, true, 80);
  m.end_of_event(0, eoe_word(34, 1), 90);
  for (unsigned l : {1u, 2u, 3u}) m.end_of_event(l, eoe_word(34, l == 2 ? 1 : 0), 90);
  m.set_locked(2, false, 100);
  m.set_locked(2, true, 110);
  m.result(track(34, 0, 0, kAll, 0, 1), 120);
  CHECK(m.out.size() == 5 && m.out[4].time == 120 && trailer_flags(m.out[4]) == (kEvUnlocked | kEvMissing));
}

// The same event's results in three orders give the same group
void arrival_order() {
  std::vector<Result> results = {track(40, 0, 0, kAll, 0, 9), track(40, 0, 1, 0x0FF, 0, 1),
                                 track(40, 1, 0, kAll, 5000, 4), flagged(40, 1, 1, kFlagPivot)};
  std::vector<word_t> reference;
  int orders = 0;
  bool same = true;
  for (int rotate = 0; rotate < 3; ++rotate) {
    Merger m;
    for (unsigned l = 0; l < 4; ++l) m.end_of_event(l, eoe_word(40, l < 2 ? 2 : 0), 0);
    std::vector<Result> order = results;
    std::rotate(order.begin(), order.begin() + rotate, order.end());
    if (rotate == 2) std::reverse(order.begin(), order.end());
    for (size_t i = 0; i < order.size(); ++i) m.result(order[i], 100 + i);
    if (m.out.size() != 1) {
      same = false;
      continue;
    }
    if (reference.empty()) reference = m.out[0].words;
    same &= m.out[0].words == reference;
    ++orders;
  }
  CHECK(orders == 3 && same);
  CHECK(reference == expected_event(40, results, 4));
}

// Results can open an event, and the 12-bit event field finds the right one across a wrap
void event_number_wrap() {
  Merger m;
  m.end_of_event(0, eoe_word(0x0FFF, 1), 0);
  m.result(track(0x000, 0, 0, kAll, 0, 1), 10);  // event 0x1000 opens
  CHECK(m.open_events() == 2);
  for (unsigned l = 1; l < 4; ++l) m.end_of_event(l, eoe_word(0x0FFF, 0), 20);
  m.result(track(0xFFF, 0, 0, kAll, 0, 1), 30);
  CHECK(m.out.size() == 1 && m.out[0].event == 0x0FFF);
  for (unsigned l = 0; l < 4; ++l) m.end_of_event(l, eoe_word(0x1000, l == 0 ? 1 : 0), 40);
  CHECK(m.out.size() == 2 && m.out[1].event == 0x1000 && trailer_records(m.out[1]) == 1);
}

// Reset while the sources are at event 0x9234: a result that comes before any
// end-of-event word goes alone, and the 16-bit number then comes from the words
void result_before_reference() {
  Merger m;
  uint64_t t = 1000;
  m.result(at(track(0x9234, 0, 0, kAll, 0, 3), uint32_t(t - 100)), t);
  CHECK(m.alone == 1 && m.open_events() == 0 && m.out.size() == 1);
  if (m.out.size() == 1) {
    CHECK(m.out[0].alone && (bits(m.out[0].words[0], 33, 28) & kFlagAlone) && m.out[0].event == 0x234);
  }

  for (unsigned l = 0; l < 4; ++l) m.end_of_event(l, eoe_word(0x9234, l < 2 ? 1 : 0), t + 50 + l);
  CHECK(m.late_eoe == 0 && m.open_events() == 1);
  m.result(at(track(0x9234, 1, 0, kAll, 500, 3), uint32_t(t + 250)), t + 300);
  CHECK(m.out.size() == 1 && m.open_events() == 1);

  // The next event opens from a result, relative to 0x9234, and its words join it
  m.result(at(track(0x9235, 2, 0, kAll, 900, 3), uint32_t(t + 400)), t + 500);
  CHECK(m.open_events() == 2 && m.alone == 1);
  for (unsigned l = 0; l < 4; ++l) m.end_of_event(l, eoe_word(0x9235, l == 2 ? 1 : 0), t + 600);
  CHECK(m.late_eoe == 0 && m.out.size() == 2);
  if (m.out.size() == 2) {
    CHECK(!m.out[1].alone && m.out[1].event == 0x9235 && trailer_flags(m.out[1]) == 0);
    CHECK(trailer_records(m.out[1]) == 1 && bits(m.out[1].words.back(), 35, 24) == 1);
  }

  // Link 0 announced the candidate that went alone, so 0x9234 waits for its deadline
  m.advance(t + 50 + kEventDeadline - 1);
  CHECK(m.out.size() == 2);
  m.advance(t + 50 + kEventDeadline);
  CHECK(m.out.size() == 3 && m.late_eoe == 0);
  if (m.out.size() == 3) {
    CHECK(m.out[2].event == 0x9234 && bits(m.out[2].words[m.out[2].words.size() - 2], 15, 0) == 0x9234);
    CHECK(trailer_flags(m.out[2]) == (kEvDeadline | kEvMissing) && trailer_missing(m.out[2]) == 0);
    CHECK(trailer_records(m.out[2]) == 1 && bits(m.out[2].words.back(), 35, 24) == 2);
  }

  // An event whose candidates all come back after the words closes normally
  m.end_of_event(0, eoe_word(0x9236, 1), t + 700);
  m.result(at(track(0x9236, 0, 0, kAll, 1200, 3), uint32_t(t + 650)), t + 800);
  for (unsigned l = 1; l < 4; ++l) m.end_of_event(l, eoe_word(0x9236, 0), t + 900);
  CHECK(m.out.size() == 4 && m.alone == 1 && m.late_eoe == 0);
  if (m.out.size() == 4) {
    CHECK(m.out[3].event == 0x9236 && trailer_flags(m.out[3]) == 0 && trailer_records(m.out[3]) == 1);
  }
}

// Link 3 runs 150 us behind and the buffer wait is 200 us. The skew allowance
// marks it missing at 100 us, its end-of-event word at 150 us is dropped, and
// the event closes when the other links' candidates return.
void skew_late_word() {
  Merger m;
  const uint64_t us = kFitMHz;
  uint64_t t = 20000;
  for (unsigned l = 0; l < 3; ++l) m.end_of_event(l, eoe_word(50, 1), t);
  m.advance(t + kSkewAllowance);
  CHECK(m.out.empty() && m.open_events() == 1);
  m.end_of_event(3, eoe_word(50, 1), t + 150 * us);
  CHECK(m.late_eoe == 1 && m.open_events() == 1);
  for (unsigned l = 0; l < 3; ++l) m.result(at(track(50, l, 0, kAll, 100 * l, 3), uint32_t(t)), t + 200 * us + l);
  CHECK(m.out.size() == 1);
  if (m.out.size() == 1) {
    CHECK(m.out[0].time == t + 200 * us + 2 && trailer_flags(m.out[0]) == kEvSkew);
    CHECK(trailer_missing(m.out[0]) == 0x8 && trailer_records(m.out[0]) == 3);
    CHECK(bits(m.out[0].words.back(), 35, 24) == 3);
  }
  m.result(at(track(50, 3, 0, kAll, 900, 3), uint32_t(t + 150 * us)), t + 362 * us);
  CHECK(m.out.size() == 2 && m.alone == 1);

  // The word is dropped as well when no check has marked the link yet
  t += 400 * us;
  for (unsigned l = 1; l < 4; ++l) m.end_of_event(l, eoe_word(51, 0), t);
  m.end_of_event(0, eoe_word(51, 2), t + kSkewAllowance);
  CHECK(m.late_eoe == 2 && m.out.size() == 3);
  if (m.out.size() == 3) {
    CHECK(m.out[2].time == t + kSkewAllowance && trailer_flags(m.out[2]) == kEvSkew);
    CHECK(trailer_missing(m.out[2]) == 0x1 && bits(m.out[2].words.back(), 35, 24) == 0);
  }

  // A word one cycle inside the allowance still counts
  t += 400 * us;
  for (unsigned l = 1; l < 4; ++l) m.end_of_event(l, eoe_word(52, 0), t);
  m.end_of_event(0, eoe_word(52, 0), t + kSkewAllowance - 1);
  CHECK(m.late_eoe == 2 && m.out.size() == 4);
  if (m.out.size() == 4) CHECK(trailer_flags(m.out[3]) == 0 && trailer_missing(m.out[3]) == 0);
}

// Link 3 relocks 20 events ahead of the others. Its first word opens event
// 120, links 0 to 2 then open 100 to 119 behind it with link 3 missing, and
// 120 waits for all four.
void relock_ahead() {
  Merger m;
  uint64_t t = 1000;
  for (unsigned e = 96; e < 100; ++e)
    for (unsigned l = 0; l < 4; ++l) m.end_of_event(l, eoe_word(e, 0), t++);
  CHECK(m.out.size() == 4);
  m.set_locked(3, false, t);
  m.set_locked(3, true, t + 100);
  m.end_of_event(3, eoe_word(120, 1), t + 200);

  for (unsigned e = 100; e < 120; ++e)
    for (unsigned l = 0; l < 3; ++l) m.end_of_event(l, eoe_word(e, l == 1 ? 1 : 0), t + 300 + e);
  CHECK(m.late_eoe == 0 && m.out.size() == 4 && m.open_events() == 21);
  for (unsigned e = 100; e < 120; ++e) m.result(track(e, 1, 0, kAll, 10 * e, 3), t + 500 + e);
  CHECK(m.out.size() == 24 && m.alone == 0);
  bool closed = m.out.size() == 24;
  for (unsigned i = 4; closed && i < 24; ++i) {
    const OutputGroup& g = m.out[i];
    closed = !g.alone && g.event == 96 + i && trailer_flags(g) == kEvSkew && trailer_missing(g) == 0x8 &&
             trailer_records(g) == 1;
  }
  CHECK(closed);

  for (unsigned l = 0; l < 3; ++l) m.end_of_event(l, eoe_word(120, 0), t + 700);
  CHECK(m.out.size() == 24 && m.open_events() == 1);
  m.result(track(120, 3, 0, kAll, 5000, 3), t + 800);
  CHECK(m.out.size() == 25);
  if (m.out.size() == 25) {
    CHECK(m.out[24].event == 120 && trailer_flags(m.out[24]) == 0 && trailer_missing(m.out[24]) == 0);
    CHECK(trailer_records(m.out[24]) == 1);
  }
}

// An event 1 to 511 behind the newest opens, by a word or a result, if its
// entry has not held it. One 512 behind, or one held and closed, does not.
void open_behind() {
  Merger m;
  for (unsigned l = 0; l < 4; ++l) m.end_of_event(l, eoe_word(400, 0), 1 + l);
  m.end_of_event(0, eoe_word(1000, 0), 10);
  m.end_of_event(0, eoe_word(489, 0), 20);
  CHECK(m.out.size() == 1 && m.open_events() == 2 && m.late_eoe == 0);

  // 489 did not become the newest, so 488 is 512 behind
  m.end_of_event(0, eoe_word(488, 0), 30);
  CHECK(m.open_events() == 2 && m.late_eoe == 1);

  for (unsigned l = 0; l < 4; ++l) m.end_of_event(l, eoe_word(990, 0), 40 + l);
  CHECK(m.out.size() == 2 && m.open_events() == 2);
  if (m.out.size() == 2) CHECK(m.out[1].event == 990 && trailer_flags(m.out[1]) == 0);
  m.end_of_event(1, eoe_word(990, 0), 50);
  CHECK(m.late_eoe == 2 && m.out.size() == 2);
  m.result(track(990, 0, 0, kAll, 0, 3), 60);
  CHECK(m.alone == 1 && m.out.size() == 3 && m.out[2].alone);

  m.result(track(995, 2, 0, kAll, 100, 3), 70);
  CHECK(m.alone == 1 && m.open_events() == 3);
  for (unsigned l = 0; l < 4; ++l) m.end_of_event(l, eoe_word(995, l == 2 ? 1 : 0), 80);
  CHECK(m.out.size() == 4 && m.late_eoe == 2);
  if (m.out.size() == 4) {
    CHECK(m.out[3].event == 995 && trailer_flags(m.out[3]) == 0 && trailer_records(m.out[3]) == 1);
  }

  m.result(track(488, 2, 1, kAll, 200, 3), 90);
  CHECK(m.alone == 2 && m.open_events() == 2);
}

// Opening an event behind the newest evicts the open event in its entry
void open_behind_evicts() {
  Merger m;
  m.end_of_event(0, eoe_word(700, 1), 10);
  m.end_of_event(0, eoe_word(1300, 0), 20);
  m.end_of_event(0, eoe_word(1212, 0), 30);
  CHECK(m.evicted == 1 && m.open_events() == 2 && m.out.size() == 1);
  if (m.out.size() == 1) CHECK(m.out[0].event == 700 && trailer_flags(m.out[0]) == (kEvEvicted | kEvMissing));
}

// An event opened behind the newest does not become the newest. Event 995
// has closed when a lagging link opens 950, and a later word for 995 is
// still 5 behind the newest, finds 995 held and is dropped. The other links
// have passed 950, so it closes at once with them missing.
void newest_stays() {
  Merger m;
  for (unsigned l = 0; l < 4; ++l) m.end_of_event(l, eoe_word(900, 0), 1);
  m.end_of_event(0, eoe_word(1000, 0), 10);
  for (unsigned l = 0; l < 4; ++l) m.end_of_event(l, eoe_word(995, 0), 20);
  CHECK(m.out.size() == 2 && m.open_events() == 1);
  m.end_of_event(1, eoe_word(950, 0), 30);
  CHECK(m.out.size() == 3 && m.open_events() == 1 && m.late_eoe == 0);
  if (m.out.size() == 3) {
    CHECK(m.out[2].event == 950 && trailer_flags(m.out[2]) == kEvSkew && trailer_missing(m.out[2]) == 0xD);
  }

  m.end_of_event(2, eoe_word(995, 0), 40);
  m.result(track(995, 2, 0, kAll, 0, 3), 50);
  CHECK(m.late_eoe == 1 && m.alone == 1 && m.open_events() == 1);
  unsigned trailers = 0;
  for (const OutputGroup& g : m.out) trailers += !g.alone && g.event == 995;
  CHECK(trailers == 1);

  // A result for 3047 is 2,047 ahead of 1000, and would be 2,097 ahead of 950
  m.result(track(3047, 0, 0, kAll, 0, 3), 60);
  CHECK(m.open_events() == 2 && m.alone == 1);
}

// After a reset, no event opens behind the first event that opened. Once the
// newest is a window ahead of it, the floor no longer applies, also where the
// 16-bit numbers have moved more than 32,767 past it.
void floor_after_reset() {
  Merger m;
  m.end_of_event(0, eoe_word(500, 0), 10);
  m.end_of_event(1, eoe_word(495, 0), 20);
  m.result(track(495, 1, 0, kAll, 0, 3), 30);
  CHECK(m.late_eoe == 1 && m.alone == 1 && m.open_events() == 1);
  for (unsigned l = 1; l < 4; ++l) m.end_of_event(l, eoe_word(500, 0), 40);
  CHECK(m.out.size() == 2 && m.open_events() == 0);

  // Event 500 itself is at the floor but held, and 505 is above it
  m.end_of_event(0, eoe_word(510, 0), 50);
  m.end_of_event(1, eoe_word(500, 0), 55);
  CHECK(m.late_eoe == 2 && m.open_events() == 1);
  m.end_of_event(1, eoe_word(505, 0), 60);
  CHECK(m.late_eoe == 2 && m.open_events() == 2);

  m.end_of_event(0, eoe_word(1100, 0), 70);
  m.end_of_event(0, eoe_word(33500, 0), 80);
  m.end_of_event(1, eoe_word(33495, 0), 90);
  CHECK(m.late_eoe == 2 && !m.out.empty() && m.out.back().event == 33495 && !m.out.back().alone);
}

// A link whose newest end-of-event word, applied or dropped, is ahead of an
// event that opens is marked missing with EVF_SKEW. The link whose word
// opens the event is not ahead of it, and a lock loss forgets the number.
void link_ahead() {
  Merger m;
  for (unsigned l = 0; l < 4; ++l) m.end_of_event(l, eoe_word(10, 0), 5);
  m.end_of_event(3, eoe_word(20, 0), 10);
  m.result(track(15, 0, 0, kAll, 0, 3), 20);
  for (unsigned l = 0; l < 3; ++l) m.end_of_event(l, eoe_word(15, l == 0 ? 1 : 0), 30 + l);
  CHECK(m.out.size() == 2);
  if (m.out.size() == 2) {
    CHECK(m.out[1].event == 15 && trailer_flags(m.out[1]) == kEvSkew && trailer_missing(m.out[1]) == 0x8);
    CHECK(trailer_records(m.out[1]) == 1);
  }
  for (unsigned l = 0; l < 3; ++l) m.end_of_event(l, eoe_word(20, 0), 40);
  CHECK(m.out.size() == 3 && m.open_events() == 0);

  m.end_of_event(0, eoe_word(40, 0), 100);
  m.end_of_event(0, eoe_word(35, 0), 110);
  for (unsigned l = 1; l < 4; ++l) m.end_of_event(l, eoe_word(35, 0), 120);
  CHECK(m.out.size() == 4);
  if (m.out.size() == 4) CHECK(m.out[3].event == 35 && trailer_flags(m.out[3]) == 0);
  for (unsigned l = 1; l < 4; ++l) m.end_of_event(l, eoe_word(40, 0), 130);
  CHECK(m.out.size() == 5 && m.open_events() == 0);

  // Links 1 and 2 are unlocked. Link 3 is marked missing for event 50 and its
  // late word is dropped, and event 48 then waits only for link 0.
  uint64_t t = 1000;
  m.set_locked(1, false, t);
  m.set_locked(2, false, t);
  m.end_of_event(0, eoe_word(50, 0), t);
  m.advance(t + kSkewAllowance);
  CHECK(m.out.size() == 6);
  m.end_of_event(3, eoe_word(50, 0), t + kSkewAllowance + 10);
  CHECK(m.late_eoe == 1);
  m.end_of_event(0, eoe_word(48, 0), t + kSkewAllowance + 20);
  CHECK(m.out.size() == 7 && m.open_events() == 0);
  if (m.out.size() == 7) {
    CHECK(m.out[6].event == 48 && trailer_flags(m.out[6]) == (kEvUnlocked | kEvSkew));
    CHECK(trailer_missing(m.out[6]) == 0xE);
  }

  // After a lock loss and relock, link 3 is waited for again
  m.set_locked(1, true, t + kSkewAllowance + 30);
  m.set_locked(2, true, t + kSkewAllowance + 30);
  t += 2 * kSkewAllowance;
  m.end_of_event(3, eoe_word(60, 0), t);
  m.set_locked(3, false, t + 10);
  m.set_locked(3, true, t + 20);
  for (unsigned l = 0; l < 3; ++l) m.end_of_event(l, eoe_word(55, 0), t + 30);
  CHECK(m.out.size() == 7 && m.open_events() == 2);
  for (unsigned l = 0; l < 3; ++l) m.end_of_event(l, eoe_word(60, 0), t + 40);
  CHECK(m.out.size() == 8 && m.open_events() == 1);
  m.advance(t + 30 + kSkewAllowance);
  CHECK(m.out.size() == 9);
  if (m.out.size() == 9) {
    CHECK(m.out[7].event == 60 && trailer_flags(m.out[7]) == 0);
    CHECK(m.out[8].event == 55 && trailer_flags(m.out[8]) == kEvSkew && trailer_missing(m.out[8]) == 0x8);
  }
}

// A locked link whose frame with its word for event 50 was lost sends 51
// first. Links 0, 1 and 3 then open 50 with link 2 missing, its word for 50
// is dropped, and its candidate of 50 goes alone.
void passed_link_missing() {
  Merger m;
  for (unsigned l = 0; l < 4; ++l) m.end_of_event(l, eoe_word(49, 0), 10);
  m.end_of_event(2, eoe_word(51, 0), 100);
  m.end_of_event(0, eoe_word(50, 1), 110);
  m.end_of_event(1, eoe_word(50, 0), 111);
  m.end_of_event(3, eoe_word(50, 0), 112);
  CHECK(m.out.size() == 1 && m.open_events() == 2);
  m.end_of_event(2, eoe_word(50, 1), 120);
  CHECK(m.late_eoe == 1);
  m.result(track(50, 0, 0, kAll, 0, 3), 130);
  CHECK(m.out.size() == 2);
  if (m.out.size() == 2) {
    CHECK(m.out[1].event == 50 && trailer_flags(m.out[1]) == kEvSkew && trailer_missing(m.out[1]) == 0x4);
    CHECK(trailer_records(m.out[1]) == 1 && bits(m.out[1].words.back(), 35, 24) == 1);
  }
  m.result(track(50, 2, 0, kAll, 100, 3), 140);
  CHECK(m.alone == 1 && m.out.size() == 3);
  for (unsigned l : {0u, 1u, 3u}) m.end_of_event(l, eoe_word(51, 0), 150);
  CHECK(m.out.size() == 4 && m.open_events() == 0);
  if (m.out.size() == 4) CHECK(m.out[3].event == 51 && trailer_flags(m.out[3]) == 0);
}

}  // namespace

int main() {
  normal_close();
  empty_event();
  skew_marks_missing();
  skew_then_returns();
  deadline_from_eoe();
  deadline_from_commit();
  window_full();
  window_entry();
  event_tracks();
  store_full();
  unlocked_link();
  arrival_order();
  event_number_wrap();
  result_before_reference();
  skew_late_word();
  relock_ahead();
  open_behind();
  open_behind_evicts();
  newest_stays();
  floor_after_reset();
  link_ahead();
  passed_link_missing();
  return check::summary();
}
