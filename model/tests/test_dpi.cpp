// Unit tests: testbench DPI functions in a model-only loop (links, fit, merger, output words)
#include <random>

#include "check.hpp"
#include "dpi/tb_dpi.cpp"

namespace {

struct Loop {
  std::array<LaneDecoder, kLinks> decoders;
  std::array<FrameParser, kLinks> parsers;
  std::array<std::vector<word_t>, kLinks> pending;  // words of an unfinished candidate
  Merger merger;
  std::vector<std::pair<uint64_t, Result>> in_flight;
  std::mt19937 rng{17};
  size_t sent_groups = 0;
  long long now_ns = 0;
  std::map<std::pair<unsigned, unsigned>, long long> eoe_arrival_ns;  // {event, link}

  // One symbol time on every link; fit_clk runs 1.5 cycles a symbol time
  void step(uint64_t symbol, bool throttle_link2) {
    now_ns = (long long)(symbol * 50 / 3);
    uint64_t cycle = symbol * 3 / 2;
    for (unsigned l = 0; l < unsigned(kLinks); ++l) {
      uint64_t codes = tb_link_next(int(l), throttle_link2 && l == 2, now_ns);
      Frame f;
      if (!parsers[l].push(decoders[l].decode(codes), f)) continue;
      for (word_t w : f.words) take(l, w, cycle);
    }

    // Results return after 200 to 1,200 cycles, so not in the order sent
    for (size_t i = 0; i < in_flight.size();) {
      if (in_flight[i].first <= cycle) {
        merger.result(in_flight[i].second, cycle);
        in_flight.erase(in_flight.begin() + long(i));
      } else {
        ++i;
      }
    }
    merger.advance(cycle);
    for (; sent_groups < merger.out.size(); ++sent_groups)
      for (word_t w : merger.out[sent_groups].words) tb_out_word(w, now_ns);
  }

  void take(unsigned link, word_t w, uint64_t cycle) {
    std::vector<word_t>& p = pending[link];
    if (p.empty() && bits(w, 35, 34) == kKindEoe) {
      eoe_arrival_ns[{unsigned(bits(w, 15, 0)), link}] = now_ns;
      merger.end_of_event(link, w, cycle);
      return;
    }
    p.push_back(w);
    unsigned need = 1 + unsigned(bits(p[0], 29, 28)) + unsigned(bits(p[0], 33, 30));
    if (p.size() < need) return;
    Candidate c;
    c.event = unsigned(bits(p[0], 15, 0));
    c.index = unsigned(bits(p[0], 27, 18));
    c.link = link;
    c.n_seeds = unsigned(bits(p[0], 29, 28));
    c.seed.x0 = int32_t(sbits(p[1], 35, 18));
    c.seed.tx = int32_t(sbits(p[1], 17, 0));
    c.seed.y0 = int32_t(sbits(p[2], 35, 18));
    c.seed.ty = int32_t(sbits(p[2], 17, 0));
    c.seed.c = int32_t(sbits(p[3], 35, 18));
    for (size_t i = 1 + c.n_seeds; i < p.size(); ++i) c.hits.push_back(Hit::from(p[i]));
    Result r = fit_result(c);
    r.commit = uint32_t(cycle & 0xFFFFF);
    in_flight.emplace_back(cycle + 200 + rng() % 1000, r);
    p.clear();
  }
};

void clean_loop() {
  int candidates = tb_gen_start(5, 1, 40);
  CHECK(candidates > 200);
  Loop loop;
  for (uint64_t t = 0; t < 400000; ++t) loop.step(t, t > 1000 && t < 4000);

  int seen = 0, good = 0;
  for (int e = 0; e < 40; ++e) {
    int matched = 0, missing = 0, unexpected = 0;
    int status = tb_event_result(e, &matched, &missing, &unexpected);
    seen += status != 0;
    good += status == 1 && missing == 0 && unexpected == 0;
  }
  CHECK(seen == 40);
  CHECK(good == 40);
  int matched, missing, unexpected, lost, alone;
  CHECK(tb_totals(&matched, &missing, &unexpected, &lost, &alone) == 0);
  CHECK(matched > 0 && lost == 0 && alone == 0);
  CHECK(tb_latency_max_ns() > 0 && tb_latency_max_ns() < 400000);
  CHECK(tb_event_result(41, &matched, &missing, &unexpected) == -1);

  // An end-of-event word leaves its parser at most one frame period after its source sent it
  int timed = 0, early = 0, slow = 0;
  for (const auto& arrival : loop.eoe_arrival_ns) {
    long long sent = tb_eoe_sent_ns(int(arrival.first.first), int(arrival.first.second));
    ++timed;
    early += sent < 0 || arrival.second < sent;
    slow += arrival.second - sent > kFramePeriod * 50 / 3;
  }
  CHECK(timed == 4 * 40 && early == 0 && slow == 0);
  CHECK(tb_eoe_sent_ns(0, 4) == -1 && tb_eoe_sent_ns(41, 0) == -1);

  // One corrupted output word must show up as a failure
  const std::vector<word_t>& first = loop.merger.out[1].words;
  size_t length = bits(first[0], 35, 34) == kRecTrack ? 4 : 2;
  for (size_t i = 0; i < length; ++i) tb_out_word(first[i] ^ (i == 1 ? 1 : 0), loop.now_ns);
  CHECK(tb_totals(&matched, &missing, &unexpected, &lost, &alone) > 0);
}

// Candidates of a frame with a bad CRC are expected lost, and the rest still match
void corrupted_frame() {
  tb_gen_start(9, 2, 30);
  tb_link_corrupt(1);
  Loop loop;
  for (uint64_t t = 0; t < 300000; ++t) loop.step(t, false);
  CHECK(loop.parsers[1].crc_errors == 1);
  int matched, missing, unexpected, lost, alone;
  tb_totals(&matched, &missing, &unexpected, &lost, &alone);
  CHECK(lost > 0 && missing == 0 && unexpected == 0);
  CHECK(matched > 0);
}

// Directed events with one link's groups held back, and an account over some links only
void held_link() {
  tb_gen_directed(3);
  tb_gen_delay(0, 1200);
  const int first = tb_gen_event_mask(0x9);
  const int second = tb_gen_event_mask(0x6);
  Loop loop;
  for (uint64_t t = 0; t < 100000; ++t) loop.step(t, false);

  // Both events were queued at symbol time 0
  const long long held_ns = 1200 * 50 / 3;
  const long long period_ns = kFramePeriod * 50 / 3;
  CHECK(tb_eoe_sent_ns(first, 0) >= held_ns && tb_eoe_sent_ns(first, 0) < held_ns + period_ns);
  CHECK(tb_eoe_sent_ns(second, 0) >= held_ns && tb_eoe_sent_ns(second, 0) < held_ns + period_ns);
  CHECK(tb_eoe_sent_ns(first, 3) < period_ns && tb_eoe_sent_ns(second, 1) < period_ns);

  int counts[kAccountFields];
  CHECK(tb_event_account(first, counts) == 1 && counts[kAccCandidates] == 2 && counts[kAccGroup] == 2);
  CHECK(tb_event_account_links(first, 0x1, counts) == 1 && counts[kAccCandidates] == 1 && counts[kAccSent] == 1 &&
        counts[kAccGroup] == 1 && counts[kAccUnrecorded] == 0);
  CHECK(tb_event_account_links(first, 0x6, counts) == 1 && counts[kAccCandidates] == 0 && counts[kAccGroup] == 0 &&
        counts[kAccTrailerRecords] == 2);
  CHECK(tb_event_account_links(second, 0x6, counts) == 1 && counts[kAccCandidates] == 2 && counts[kAccGroup] == 2);
}

}  // namespace

int main() {
  clean_loop();
  corrupted_frame();
  held_link();
  return check::summary();
}
