// DPI-C functions of the model for the testbenches
#include "tb_dpi.h"

#include <algorithm>
#include <array>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <vector>

#include "frames.hpp"
#include "gen.hpp"
#include "merger.hpp"

using namespace trkfit;

namespace {

constexpr uint64_t kEoeTag = uint64_t(1) << 63;
const word_t kFlagMask = field(kFlagAlone | kFlagLate, 33, 28);

struct EventState {
  unsigned number = 0;
  std::vector<Candidate> candidates;
  std::vector<Result> results;
  unsigned announced = 0;
  std::map<unsigned, size_t> by_candidate;  // {link, index} to position
  std::map<unsigned, long long> sent_ns;
  std::array<long long, kLinks> eoe_ns{-1, -1, -1, -1};
  std::array<bool, kLinks> eoe_lost{};
  std::vector<unsigned> lost;
  std::vector<std::vector<word_t>> received;
  std::vector<long long> received_ns;
  bool trailer_seen = false;
  long long trailer_ns = 0;
  std::array<word_t, 2> trailer{};
};

struct Bench {
  FitSettings settings;
  uint64_t pace = 0;
  std::vector<EventState> events;
  std::array<LinkSource, kLinks> sources{LinkSource(0), LinkSource(1), LinkSource(2), LinkSource(3)};
  std::array<LaneEncoder, kLinks> encoders;
  std::vector<word_t> partial;
  size_t cursor = 0;  // event of the newest trailer
  int garbage = 0;
  long long latency_max = 0;
  std::unique_ptr<Generator> directed;
  std::deque<Candidate> pool;
  std::mt19937_64 draws;
  std::array<uint64_t, kLinks> delay{};  // symbol times from queueing to release, directed events
};

std::unique_ptr<Bench> bench;

Bench& state() {
  if (!bench) {
    std::fprintf(stderr, "tb_dpi: tb_gen_start must be called first\n");
    std::abort();
  }
  return *bench;
}

FitSettings pending_settings;
uint64_t pending_pace = 0;

// Events with these low event bits, nearest to the newest trailer
EventState* event_for_low(Bench& b, unsigned low) {
  EventState* best = nullptr;
  size_t best_distance = ~size_t(0);
  for (size_t i = low; i < b.events.size(); i += 4096) {
    if ((b.events[i].number & 0xFFF) != low) continue;
    size_t d = i > b.cursor ? i - b.cursor : b.cursor - i;
    if (d < best_distance) {
      best = &b.events[i];
      best_distance = d;
    }
  }
  return best;
}

void take_record(Bench& b, const std::vector<word_t>& rec, long long now) {
  unsigned kind = unsigned(bits(rec[0], 35, 34));
  if (kind == kRecTrailer) {
    unsigned number = unsigned(bits(rec[0], 15, 0));
    for (size_t i = number; i < b.events.size(); i += 65536) {
      if (b.events[i].trailer_seen) continue;
      b.events[i].trailer_seen = true;
      b.events[i].trailer = {rec[0], rec[1]};
      b.events[i].trailer_ns = now;
      b.cursor = i;
      return;
    }
    ++b.garbage;
    return;
  }

  EventState* e = event_for_low(b, unsigned(bits(rec[0], 11, 0)));
  if (!e) {
    ++b.garbage;
    return;
  }
  e->received.push_back(rec);
  e->received_ns.push_back(now);
  auto sent = e->sent_ns.find(unsigned(bits(rec[0], 23, 12)));
  if (sent != e->sent_ns.end()) b.latency_max = std::max(b.latency_max, now - sent->second);
}

struct Comparison {
  int matched = 0, missing = 0, unexpected = 0, alone = 0, timeouts = 0;
  int status = 0;
};

bool same_masked(const std::vector<word_t>& a, const std::vector<word_t>& b) {
  if (a.size() != b.size()) return false;
  for (size_t i = 0; i < a.size(); ++i) {
    word_t mask = i == 0 ? ~kFlagMask : ~word_t(0);
    if ((a[i] & mask) != (b[i] & mask)) return false;
  }
  return true;
}

Comparison compare(const Bench& b, const EventState& e) {
  Comparison c;

  // Candidates lost in a bad frame or timed out leave the expected set
  std::vector<bool> present(e.results.size(), true);
  for (unsigned n : e.lost) present[e.by_candidate.at(n)] = false;
  for (const auto& rec : e.received) {
    auto it = e.by_candidate.find(unsigned(bits(rec[0], 23, 12)));
    if (it != e.by_candidate.end() && bits(rec[0], 35, 34) == kRecFlagged && (bits(rec[0], 33, 28) & kFlagTimeout))
      present[it->second] = false;
  }
  std::vector<Result> arrived;
  for (size_t i = 0; i < e.results.size(); ++i)
    if (present[i]) arrived.push_back(e.results[i]);

  std::vector<word_t> words = expected_event(e.number, arrived, e.announced, b.settings.share_frac);
  std::array<word_t, 2> trailer = {words[words.size() - 2], words[words.size() - 1]};
  words.resize(words.size() - 2);
  std::vector<std::vector<word_t>> expected;
  for (size_t i = 0; i < words.size();) {
    size_t n = bits(words[i], 35, 34) == kRecTrack ? 4 : 2;
    expected.emplace_back(words.begin() + long(i), words.begin() + long(i + n));
    i += n;
  }

  for (const auto& rec : e.received) {
    auto hit = std::find_if(expected.begin(), expected.end(), [&](const auto& x) { return same_masked(x, rec); });
    if (hit != expected.end()) {
      expected.erase(hit);
      ++c.matched;
      continue;
    }
    auto it = e.by_candidate.find(unsigned(bits(rec[0], 23, 12)));
    bool known = it != e.by_candidate.end();
    if (known && bits(rec[0], 35, 34) == kRecFlagged && (bits(rec[0], 33, 28) & kFlagTimeout)) {
      ++c.timeouts;
    } else if (known && (bits(rec[0], 33, 28) & kFlagAlone) &&
               same_masked(e.results[it->second].record_words(), rec)) {
      ++c.alone;
    } else {
      ++c.unexpected;
    }
  }

  // A record that went alone is not also missing from the group
  for (const auto& rec : e.received) {
    if (!(bits(rec[0], 33, 28) & kFlagAlone)) continue;
    auto hit = std::find_if(expected.begin(), expected.end(),
                            [&](const auto& x) { return bits(x[0], 23, 12) == bits(rec[0], 23, 12); });
    if (hit != expected.end()) expected.erase(hit);
  }
  c.missing = int(expected.size());
  c.status = !e.trailer_seen ? 0 : (e.trailer == trailer ? 1 : 2);
  return c;
}

// Clean candidates of the generator's clean mode have a hit on every layer
Candidate take_clean(Bench& b) {
  while (b.pool.empty()) {
    Event ev = b.directed->next();
    for (const auto& link : ev.candidates)
      for (const Candidate& c : link) b.pool.push_back(c);
  }
  Candidate c = b.pool.front();
  b.pool.pop_front();
  return c;
}

// Layers go in this order, so that six hits still leave four x layers and
// one u and one v layer spread over the three stations
void keep_hits(Candidate& c, unsigned count) {
  static const unsigned kDropOrder[6] = {2, 9, 7, 5, 10, 3};
  std::vector<Hit> kept;
  for (const Hit& h : c.hits) {
    bool dropped = false;
    for (unsigned k = 0; k < 12 - std::min(count, 12u); ++k) dropped = dropped || h.layer == kDropOrder[k];
    if (!dropped) kept.push_back(h);
  }
  c.hits = kept;
}

// One directed event on the four links, each link's groups held for its own delay
int queue_directed(Bench& b, std::array<std::vector<Candidate>, kLinks>& links) {
  const size_t i = b.events.size();
  EventState s;
  s.number = unsigned(i) & 0xFFFF;
  for (unsigned l = 0; l < unsigned(kLinks); ++l) {
    const uint64_t release = b.delay[l] == 0 ? 0 : b.sources[l].time + b.delay[l];
    for (Candidate& c : links[l]) {
      c.event = s.number;
      c.link = l;
      c.index = unsigned(&c - links[l].data());
      c.n_seeds = 3;
      unsigned number = l << 10 | c.index;
      s.by_candidate[number] = s.candidates.size();
      s.candidates.push_back(c);
      s.results.push_back(fit_result(c, b.settings));
      b.sources[l].push_group(c.words(), release, uint64_t(i) << 12 | number);
    }
    s.announced += unsigned(links[l].size());
    b.sources[l].push_group({eoe_word(s.number, unsigned(links[l].size()))}, release,
                            kEoeTag | uint64_t(i) << 12 | l);
  }
  b.events.push_back(std::move(s));
  return int(i);
}

const EventState* find_event(const Bench& b, int number) {
  const EventState* found = nullptr;
  for (const EventState& e : b.events)
    if (e.number == unsigned(number)) found = &e;
  return found;
}

}  // namespace

extern "C" {

void tb_set_cuts(int chi2_cut, int pivot_floor, int share_frac) {
  pending_settings.chi2_cut = unsigned(chi2_cut);
  pending_settings.pivot_floor = unsigned(pivot_floor);
  pending_settings.share_frac = unsigned(share_frac);
}

void tb_gen_pace(int symbols) { pending_pace = uint64_t(std::max(0, symbols)); }

int tb_gen_start(int seed, int mode, int events) {
  if (mode < 0 || mode > 3 || events < 0) {
    std::fprintf(stderr, "tb_dpi: bad mode %d or event count %d\n", mode, events);
    std::abort();
  }
  bench = std::make_unique<Bench>();
  Bench& b = *bench;
  b.settings = pending_settings;
  b.pace = pending_pace;
  Mode m = Mode(mode);
  unsigned max_words = m == Mode::kShortFrames ? 32 : kFrameMaxWords;
  for (unsigned l = 0; l < unsigned(kLinks); ++l) b.sources[l] = LinkSource(l, max_words);

  Generator gen(uint64_t(unsigned(seed)), m);
  int total = 0;
  for (int i = 0; i < events; ++i) {
    Event ev = gen.next();
    EventState s;
    s.number = ev.number;
    uint64_t release = uint64_t(i) * b.pace;
    for (unsigned l = 0; l < unsigned(kLinks); ++l) {
      for (const Candidate& c : ev.candidates[l]) {
        unsigned number = l << 10 | c.index;
        s.by_candidate[number] = s.candidates.size();
        s.candidates.push_back(c);
        s.results.push_back(fit_result(c, b.settings));
        b.sources[l].push_group(c.words(), release, uint64_t(i) << 12 | number);
      }
      s.announced += unsigned(ev.candidates[l].size());
      b.sources[l].push_group({eoe_word(ev.number, unsigned(ev.candidates[l].size()))}, release,
                              kEoeTag | uint64_t(i) << 12 | l);
    }
    total += int(s.candidates.size());
    b.events.push_back(std::move(s));
  }
  return total;
}

unsigned long long tb_link_next(int link, int throttle, long long now_ns) {
  Bench& b = state();
  LinkSource& src = b.sources.at(size_t(link));
  SymbolTime s = src.next(throttle != 0);
  for (uint64_t tag : src.completed) {
    EventState& e = b.events[(tag & ~kEoeTag) >> 12];
    if (tag & kEoeTag) e.eoe_ns[tag & 3] = now_ns;
    else e.sent_ns[unsigned(tag & 0xFFF)] = now_ns;
  }
  for (uint64_t tag : src.lost) {
    EventState& e = b.events[(tag & ~kEoeTag) >> 12];
    if (tag & kEoeTag) e.eoe_lost[tag & 3] = true;
    else e.lost.push_back(unsigned(tag & 0xFFF));
  }
  src.lost.clear();
  return b.encoders[size_t(link)].encode(s);
}

void tb_link_corrupt(int link) { state().sources.at(size_t(link)).corrupt_next = true; }

void tb_out_word(unsigned long long word, long long now_ns) {
  Bench& b = state();
  b.partial.push_back(word & 0xFFFFFFFFFull);
  unsigned kind = unsigned(bits(b.partial[0], 35, 34));
  if (kind == 0) {
    ++b.garbage;
    b.partial.clear();
    return;
  }
  size_t need = kind == kRecTrack ? 4 : 2;
  if (b.partial.size() < need) return;
  take_record(b, b.partial, now_ns);
  b.partial.clear();
}

int tb_event_result(int number, int* matched, int* missing, int* unexpected) {
  Bench& b = state();
  for (EventState& e : b.events) {
    if (e.number != unsigned(number)) continue;
    Comparison c = compare(b, e);
    *matched = c.matched;
    *missing = c.missing;
    *unexpected = c.unexpected;
    return c.status;
  }
  return -1;
}

int tb_totals(int* matched, int* missing, int* unexpected, int* lost, int* alone) {
  Bench& b = state();
  int m = 0, mi = 0, u = b.garbage, lo = 0, al = 0, bad_trailers = 0;
  for (const EventState& e : b.events) {
    lo += int(e.lost.size());
    Comparison c = compare(b, e);
    if (c.status == 0) continue;
    m += c.matched;
    mi += c.missing;
    u += c.unexpected;
    al += c.alone;
    bad_trailers += c.status == 2;
  }
  *matched = m;
  *missing = mi;
  *unexpected = u;
  *lost = lo;
  *alone = al;
  return mi + u + bad_trailers;
}

long long tb_latency_max_ns(void) { return state().latency_max; }

int tb_gen_directed(int seed) {
  bench = std::make_unique<Bench>();
  Bench& b = *bench;
  b.settings = pending_settings;
  for (unsigned l = 0; l < unsigned(kLinks); ++l) b.sources[l] = LinkSource(l, kFrameMaxWords);
  b.directed = std::make_unique<Generator>(uint64_t(unsigned(seed)), Mode::kClean);
  b.draws.seed(uint64_t(unsigned(seed)));
  return 0;
}

int tb_gen_event(int clean, int few) {
  Bench& b = state();
  if (!b.directed || clean < 0 || few < 0) {
    std::fprintf(stderr, "tb_dpi: tb_gen_event needs tb_gen_directed first and counts of zero or more\n");
    std::abort();
  }

  // Links take the candidates in turn, and a few-hit candidate keeps layers 0 to 4 only
  std::array<std::vector<Candidate>, kLinks> links;
  for (int n = 0; n < clean + few; ++n) {
    Candidate c = take_clean(b);
    const int k = n < clean ? n : n - clean;
    if (n >= clean) {
      std::vector<Hit> kept;
      for (const Hit& h : c.hits)
        if (h.layer < 5) kept.push_back(h);
      c.hits = kept;
    }
    links[unsigned(k % kLinks)].push_back(c);
  }
  return queue_directed(b, links);
}

int tb_gen_event_links(const int* counts, const int* hits) {
  Bench& b = state();
  bool bad = !b.directed;
  for (int l = 0; l < kLinks; ++l) bad = bad || counts[l] < 0 || counts[l] > 200 || hits[l] < 6 || hits[l] > 12;
  if (bad) {
    std::fprintf(stderr, "tb_dpi: tb_gen_event_links needs tb_gen_directed first, 0 to 200 candidates and 6 to 12 hits\n");
    std::abort();
  }
  std::array<std::vector<Candidate>, kLinks> links;
  for (unsigned l = 0; l < unsigned(kLinks); ++l) {
    for (int n = 0; n < counts[l]; ++n) {
      Candidate c = take_clean(b);
      keep_hits(c, unsigned(hits[l]));
      links[l].push_back(c);
    }
  }
  return queue_directed(b, links);
}

int tb_gen_event_mask(int link_mask) {
  Bench& b = state();
  if (!b.directed || link_mask < 0 || link_mask > 15) {
    std::fprintf(stderr, "tb_dpi: tb_gen_event_mask needs tb_gen_directed first and a 4-bit link mask\n");
    std::abort();
  }
  std::array<std::vector<Candidate>, kLinks> links;
  for (unsigned l = 0; l < unsigned(kLinks); ++l)
    if ((link_mask >> l) & 1) links[l].push_back(take_clean(b));
  return queue_directed(b, links);
}

void tb_gen_delay(int link, int symbols) {
  Bench& b = state();
  if (link < 0 || link >= kLinks || symbols < 0) {
    std::fprintf(stderr, "tb_dpi: bad link %d or delay %d\n", link, symbols);
    std::abort();
  }
  b.delay[size_t(link)] = uint64_t(symbols);
}

int tb_gen_draw(int bound) {
  Bench& b = state();
  if (bound <= 0) {
    std::fprintf(stderr, "tb_dpi: tb_gen_draw needs a bound above zero\n");
    std::abort();
  }
  return int(b.draws() % uint64_t(bound));
}

int tb_link_idle(void) {
  Bench& b = state();
  for (const LinkSource& src : b.sources)
    if (!src.idle()) return 0;
  return 1;
}

int tb_event_account_links(int number, int link_mask, int* counts) {
  Bench& b = state();
  for (int k = 0; k < kAccountFields; ++k) counts[k] = 0;
  EventState* found = nullptr;
  for (EventState& e : b.events)
    if (e.number == unsigned(number)) found = &e;
  if (!found) return -1;
  const EventState& e = *found;

  // Candidates and records of the links in the mask only, named by bits 11:10 of their candidate number
  auto counted = [link_mask](unsigned number_field) { return ((link_mask >> (number_field >> 10)) & 1) != 0; };
  long long last_ns = 0;
  int candidates = 0;
  for (const auto& sent : e.sent_ns)
    if (counted(sent.first)) {
      last_ns = std::max(last_ns, sent.second);
      ++counts[kAccSent];
    }
  for (const auto& entry : e.by_candidate)
    if (counted(entry.first)) {
      ++candidates;
      counts[kAccModelTracks] += e.results[entry.second].is_track() ? 1 : 0;
    }
  counts[kAccCandidates] = candidates;

  std::map<unsigned, int> seen;
  for (size_t r = 0; r < e.received.size(); ++r) {
    const std::vector<word_t>& rec = e.received[r];
    const unsigned number_field = unsigned(bits(rec[0], 23, 12));
    const unsigned flags = unsigned(bits(rec[0], 33, 28));
    if (!counted(number_field)) continue;
    const bool timeout = bits(rec[0], 35, 34) == kRecFlagged && (flags & kFlagTimeout);
    ++counts[(flags & kFlagAlone) ? kAccAlone : kAccGroup];
    if (timeout) ++counts[kAccTimeouts];
    if (flags & kFlagLate) ++counts[kAccLate];
    auto it = e.by_candidate.find(number_field);
    if (it == e.by_candidate.end() || (!timeout && !same_masked(e.results[it->second].record_words(), rec))) {
      ++counts[kAccWrong];
      continue;
    }
    if (seen[number_field]++ > 0) ++counts[kAccDuplicates];

    // Late flag against the time since the candidate's last word. The commit follows the last word by at most
    // 5 us, and the record is timed at the end of its output frame, up to 4 us after it left the pins.
    auto sent = e.sent_ns.find(number_field);
    if (sent == e.sent_ns.end()) continue;
    const long long age = e.received_ns[r] - sent->second;
    counts[kAccLatencyMaxUs] = std::max(counts[kAccLatencyMaxUs], int((age + 999) / 1000));
    if (!(flags & kFlagLate) && age > 405000) ++counts[kAccLateMissing];
    if ((flags & kFlagLate) && age < 394000) ++counts[kAccLateEarly];
  }
  counts[kAccUnrecorded] = candidates - int(seen.size());
  counts[kAccTrailer] = e.trailer_seen ? 1 : 0;
  if (e.trailer_seen) {
    counts[kAccTrailerRecords] = int(bits(e.trailer[0], 27, 16));
    counts[kAccGhosts] = int(bits(e.trailer[1], 23, 12));
    counts[kAccEventFlags] = int(bits(e.trailer[1], 11, 0));
    counts[kAccLinkMask] = int(bits(e.trailer[0], 33, 30));
    counts[kAccAnnounced] = int(bits(e.trailer[1], 35, 24));
    // Candidates of the links that announced the event, which the trailer's count covers
    for (const auto& entry : e.by_candidate)
      if (counted(entry.first) && !((counts[kAccLinkMask] >> (entry.first >> 10)) & 1)) ++counts[kAccUnmasked];
    counts[kAccTrailerUs] = counts[kAccSent] == 0 ? 0 : int((e.trailer_ns - last_ns + 999) / 1000);
  }
  return e.trailer_seen ? 1 : 0;
}

int tb_event_account(int number, int* counts) { return tb_event_account_links(number, 0xF, counts); }

long long tb_eoe_sent_ns(int number, int link) {
  Bench& b = state();
  if (link < 0 || link >= kLinks) return -1;
  const EventState* found = nullptr;
  for (const EventState& e : b.events)
    if (e.number == unsigned(number)) found = &e;
  if (!found || found->eoe_lost[size_t(link)]) return -1;
  return found->eoe_ns[size_t(link)];
}

long long tb_cand_sent_ns(int number, int candidate) {
  const EventState* e = find_event(state(), number);
  if (!e) return -1;
  for (unsigned lost : e->lost)
    if (lost == unsigned(candidate)) return -1;
  auto sent = e->sent_ns.find(unsigned(candidate));
  return sent == e->sent_ns.end() ? -1 : sent->second;
}

long long tb_record_sent_ns(unsigned long long first_word) {
  Bench& b = state();
  const EventState* e = event_for_low(b, unsigned(bits(first_word, 11, 0)));
  if (!e) return -1;
  auto sent = e->sent_ns.find(unsigned(bits(first_word, 23, 12)));
  return sent == e->sent_ns.end() ? -1 : sent->second;
}

int tb_link_recorded(int number, int link, long long after_ns, int* sent) {
  *sent = 0;
  const EventState* e = find_event(state(), number);
  if (!e || link < 0 || link >= kLinks) return -1;
  std::map<unsigned, bool> due;
  for (const auto& entry : e->sent_ns)
    if (entry.first >> 10 == unsigned(link) && entry.second >= after_ns) due[entry.first] = false;
  for (const auto& rec : e->received) {
    auto it = due.find(unsigned(bits(rec[0], 23, 12)));
    if (it != due.end() && same_masked(e->results[e->by_candidate.at(it->first)].record_words(), rec)) it->second = true;
  }
  int recorded = 0;
  for (const auto& entry : due) recorded += entry.second ? 1 : 0;
  *sent = int(due.size());
  return recorded;
}

unsigned long long tb_table_entry(int region) { return field_entry(unsigned(region) & 0x7FF); }

}  // extern "C"
