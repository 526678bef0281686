// Event merger: open events, closing rules, trailers and lone records
#include "merger.hpp"

#include <algorithm>
#include <limits>

namespace trkfit {

std::array<word_t, 2> trailer(unsigned event, unsigned links_missing, unsigned records, unsigned announced,
                              unsigned ghosts, unsigned event_flags) {
  return {field(kRecTrailer, 35, 34) | field(links_missing, 33, 30) | field(records, 27, 16) | field(event, 15, 0),
          field(announced, 35, 24) | field(ghosts, 23, 12) | field(event_flags, 11, 0)};
}

std::vector<word_t> expected_event(unsigned event, const std::vector<Result>& results, unsigned announced,
                                   unsigned share_frac, unsigned links_missing, unsigned event_flags) {
  GhostOutcome g = resolve_ghosts(results, share_frac);
  std::vector<word_t> words;
  for (const Result& r : g.kept)
    for (word_t w : r.record_words()) words.push_back(w);
  for (const Result& r : g.passed)
    for (word_t w : r.record_words()) words.push_back(w);
  unsigned records = unsigned(g.kept.size() + g.passed.size());
  for (word_t w : trailer(event, links_missing, records, announced, unsigned(g.removed.size()), event_flags))
    words.push_back(w);
  return words;
}

Merger::Event* Merger::find(unsigned number) {
  for (Event& e : open_)
    if (e.number == number) return &e;
  return nullptr;
}

bool Merger::is_new(unsigned number) const {
  if (!has_reference_) return true;
  unsigned d = (number - newest_) & 0xFFFF;
  return d != 0 && d < 0x8000;
}

// An event less than a window behind the newest opens if its entry has not held it since the reset
// and it is not below the first event opened since the reset
bool Merger::reopens(unsigned number) const {
  if (!has_reference_) return false;
  unsigned d = (newest_ - number) & 0xFFFF;
  unsigned entry = number % settings_.window;
  bool above_floor = floor_passed_ || ((number - floor_) & 0xFFFF) < 0x8000;
  return d != 0 && d < settings_.window && above_floor && !(entry_used_[entry] && entry_number_[entry] == number);
}

// The window entry is the event number modulo the window, and an open event in it is closed first.
// A locked link whose newest end-of-event word is ahead of the event has passed it and is marked missing.
Merger::Event* Merger::open(unsigned number, uint64_t now, bool ahead) {
  for (auto it = open_.begin(); it != open_.end(); ++it) {
    if (it->number % settings_.window != number % settings_.window) continue;
    it->flags |= kEvEvicted;
    ++evicted;
    close(it, now);
    break;
  }
  Event e;
  e.number = number;
  e.excluded = ~locked_ & ((1u << kLinks) - 1);
  for (unsigned l = 0; l < unsigned(kLinks); ++l) {
    unsigned lead = (link_number_[l] - number) & 0xFFFF;
    if ((locked_ >> l & 1) && (link_valid_ >> l & 1) && lead != 0 && lead < 0x8000) e.missing |= 1u << l;
  }
  if (e.excluded) e.flags |= kEvUnlocked;
  if (e.missing) e.flags |= kEvSkew;
  open_.push_back(e);
  entry_number_[number % settings_.window] = number;
  entry_used_[number % settings_.window] = true;

  // The floor is dropped once every event behind the newest that can open is above it, before the numbers wrap
  if (ahead) {
    if (!has_reference_) floor_ = number;
    newest_ = number;
    has_reference_ = true;
    if (((newest_ - floor_) & 0xFFFF) >= settings_.window) floor_passed_ = true;
  }
  return &open_.back();
}

// The skew allowance only marks the late links missing
void Merger::mark_late(Event& e, uint64_t now) {
  if (!e.has_eoe || now < e.first_eoe + settings_.skew_allowance) return;
  unsigned late = ~e.excluded & ~e.announced_mask & ~e.missing & ((1u << kLinks) - 1);
  if (late) {
    e.missing |= late;
    e.flags |= kEvSkew;
  }
}

// An excluded link is waited for neither to announce nor to return its candidates
bool Merger::complete(const Event& e) const {
  for (unsigned l = 0; l < unsigned(kLinks); ++l) {
    unsigned bit = 1u << l;
    if (e.excluded & bit) continue;
    if (!(e.announced_mask & bit) && !(e.missing & bit)) return false;
    if ((e.announced_mask & bit) && e.returned[l] < e.announced[l]) return false;
  }
  return true;
}

uint64_t Merger::deadline(const Event& e) const {
  uint64_t start = std::numeric_limits<uint64_t>::max();
  if (e.has_eoe) start = std::min(start, e.first_eoe);
  if (e.has_oldest) start = std::min(start, e.oldest);
  return start == std::numeric_limits<uint64_t>::max() ? start : start + settings_.event_deadline;
}

void Merger::close(std::deque<Event>::iterator it, uint64_t now) {
  Event& e = *it;
  unsigned announced = 0;
  for (unsigned l = 0; l < unsigned(kLinks); ++l) {
    if (!(e.announced_mask >> l & 1)) continue;
    announced += e.announced[l];
    if (e.returned[l] < e.announced[l]) e.flags |= kEvMissing;
  }
  unsigned links_missing = ~e.announced_mask & ((1u << kLinks) - 1);

  OutputGroup g;
  g.event = e.number;
  g.time = now;
  g.words = expected_event(e.number, e.held, announced, settings_.share_frac, links_missing, e.flags);
  ghosts += unsigned(bits(g.words[g.words.size() - 1], 23, 12));
  out.push_back(g);

  held_ -= unsigned(e.held.size());
  open_.erase(it);
}

void Merger::send_alone(Result r, uint64_t now) {
  r.set_flags(r.flags() | kFlagAlone);
  OutputGroup g;
  g.event = r.event_low();
  g.alone = true;
  g.time = now;
  g.words = r.record_words();
  out.push_back(g);
  ++alone;
}

void Merger::check(uint64_t now) {
  bool closed = true;
  while (closed) {
    closed = false;
    for (auto it = open_.begin(); it != open_.end(); ++it) {
      Event& e = *it;
      mark_late(e, now);
      if (now >= deadline(e)) {
        e.flags |= kEvDeadline;
        close(it, now);
        closed = true;
        break;
      }
      if (complete(e)) {
        close(it, now);
        closed = true;
        break;
      }
    }
  }
}

void Merger::set_locked(unsigned link, bool locked, uint64_t now) {
  unsigned bit = 1u << link;
  // A relocked link rejoins at the next event that opens, never at an open one
  if (locked) {
    locked_ |= bit;
  } else {
    locked_ &= ~bit;
    link_valid_ &= ~bit;
    for (Event& e : open_) {
      if (e.excluded & bit) continue;
      e.excluded |= bit;
      unsigned l = unsigned(__builtin_ctz(bit));
      if (!(e.announced_mask & bit) || e.returned[l] < e.announced[l]) e.flags |= kEvUnlocked;
    }
  }
  check(now);
}

void Merger::end_of_event(unsigned link, word_t word, uint64_t now) {
  unsigned number = unsigned(bits(word, 15, 0));
  link_number_[link] = number;
  link_valid_ |= 1u << link;
  Event* e = find(number);

  // A link already marked missing stays missing, so its word is dropped like one for a closed event
  if (e) mark_late(*e, now);
  if (e ? (e->missing >> link & 1) != 0 : !is_new(number) && !reopens(number)) {
    ++late_eoe;
    check(now);
    return;
  }
  if (!e) e = open(number, now, is_new(number));
  if (!(e->announced_mask >> link & 1)) {
    e->announced_mask |= 1u << link;
    e->announced[link] = unsigned(bits(word, 27, 18));
  }
  if (!e->has_eoe) {
    e->has_eoe = true;
    e->first_eoe = now;
  }
  check(now);
}

void Merger::result(const Result& r, uint64_t now) {
  // The record carries the event number's low 12 bits, and the window is far shorter than 4,096 events
  unsigned low = r.event_low();
  Event* e = nullptr;
  for (Event& o : open_)
    if ((o.number & 0xFFF) == low) e = &o;
  if (!e) {
    // Until an end-of-event word has given the 16-bit reference, a result cannot tell which event it opens
    unsigned d = (low - newest_) & 0xFFF;
    unsigned number = (newest_ + d - (d >= 0x800 ? 0x1000 : 0)) & 0xFFFF;
    bool ahead = has_reference_ && d != 0 && d < 0x800;
    if (!ahead && !reopens(number)) {
      send_alone(r, now);
      return;
    }
    e = open(number, now, ahead);
  }

  e->returned[r.link()]++;
  uint64_t age = (now - r.commit) & 0xFFFFF;
  uint64_t commit = now >= age ? now - age : 0;
  if (!e->has_oldest || commit < e->oldest) e->oldest = commit;
  e->has_oldest = true;

  if (held_ >= settings_.store || (r.is_track() && e->tracks >= settings_.event_tracks)) {
    e->flags |= kEvStoreFull;
    ++store_full;
    send_alone(r, now);
  } else {
    e->held.push_back(r);
    ++held_;
    if (r.is_track()) ++e->tracks;
  }
  check(now);
}

void Merger::advance(uint64_t now) { check(now); }

}  // namespace trkfit
