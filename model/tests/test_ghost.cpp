// Unit tests: result messages and the ghost stage
#include <algorithm>

#include "check.hpp"
#include "merger.hpp"
#include "records.hpp"

using namespace trkfit;
using records::flagged;
using records::kAll;
using records::track;

namespace {

// Removal on arrival, the rule that depends on the order in which engines finish
std::vector<unsigned> remove_on_arrival(const std::vector<Result>& arrivals) {
  std::vector<Result> kept;
  for (const Result& r : arrivals) {
    auto it = std::find_if(kept.begin(), kept.end(), [&](const Result& k) { return shares(r, k, kShareFracDefault); });
    if (it == kept.end()) {
      kept.push_back(r);
    } else if (better(r, *it)) {
      *it = r;
    }
  }
  std::vector<unsigned> numbers;
  for (const Result& k : kept) numbers.push_back(k.candidate());
  std::sort(numbers.begin(), numbers.end());
  return numbers;
}

std::vector<unsigned> kept_numbers(const std::vector<Result>& results) {
  std::vector<unsigned> numbers;
  for (const Result& k : resolve_ghosts(results).kept) numbers.push_back(k.candidate());
  std::sort(numbers.begin(), numbers.end());
  return numbers;
}

void beats_round_trip() {
  Result r = track(0xABC, 2, 77, 0xF3F, 0x1F00, 200);
  r.commit = 0xFEDCB;
  Result back = Result::from_beats(r.beats());
  CHECK(back.record == r.record && back.ids == r.ids && back.layers == r.layers && back.commit == r.commit);
  auto b = r.beats();
  CHECK(((b[4].high & 0xF) << 8 | b[4].low >> 28) == 0xF3F);
  CHECK((b[2].low & 0x3FFF) == r.ids[0]);
  CHECK(b[4].high >> 24 == 0);  // [71:60] zero
  CHECK(r.candidate() == (2u << 10 | 77) && r.hits() == 10 && r.chi2() == 200);
}

void short_clone() {
  Result full = track(1, 0, 0, kAll, 1000, 40);
  Result clone = track(1, 0, 1, 0x03F, 1000, 2);  // six hits, better chi2/ndf
  auto g = resolve_ghosts({clone, full});
  CHECK(g.kept.size() == 1 && g.kept[0].candidate() == full.candidate());
  CHECK(g.removed.size() == 1 && g.removed[0].candidate() == clone.candidate());
}

void half_and_half() {
  Result a = track(2, 1, 0, kAll, 2000, 20);
  Result b = track(2, 1, 1, kAll, 3000, 22);
  Result ghost = track(2, 1, 2, kAll, 0, 90);
  for (int l = 0; l < 12; ++l) ghost.ids[l] = l < 6 ? a.ids[l] : b.ids[l];
  auto g = resolve_ghosts({ghost, b, a});
  CHECK(g.kept.size() == 2 && g.removed.size() == 1 && g.removed[0].candidate() == ghost.candidate());
}

void share_threshold() {
  Result a = track(3, 0, 0, kAll, 500, 10);
  Result b = track(3, 0, 1, kAll, 9000, 10);
  for (int l = 0; l < 6; ++l) b.ids[l] = a.ids[l];
  CHECK(shared_layers(a, b) == 6);
  CHECK(shares(a, b, 8));   // 96 >= 96
  CHECK(!shares(a, b, 9));  // 96 < 108
  b.ids[5] ^= 1;
  CHECK(!shares(a, b, 8));  // 80 < 96

  // A hit identifier on a layer that one track did not use never counts
  Result c = track(3, 0, 2, 0x0FF, 500, 10);
  c.ids[9] = a.ids[9];
  CHECK(shared_layers(a, c) == 8);
  CHECK(shares(a, c, 16));
  CHECK(!shares(a, c, 17));
}

void ranking() {
  Result nine = track(4, 0, 5, 0x1FF, 0, 250);
  Result eight = track(4, 0, 1, 0x0FF, 0, 1);
  CHECK(better(nine, eight) && !better(eight, nine));  // hit count first

  Result low = track(4, 0, 7, 0x3FF, 0, 30);
  Result high = track(4, 0, 2, 0x3FF, 0, 31);
  CHECK(better(low, high));
  Result tie = track(4, 1, 0, 0x3FF, 0, 30);
  CHECK(better(low, tie) == (low.candidate() < tie.candidate()));
  CHECK(!better(low, low));
}

// DR-07: A shares with B, B with C, A and C apart, A best
void order_independence() {
  Result a = track(5, 0, 0, kAll, 100, 10);
  Result b = track(5, 0, 1, kAll, 100, 20);
  Result c = track(5, 0, 2, kAll, 7000, 30);
  for (int l = 6; l < 12; ++l) b.ids[l] = c.ids[l];
  CHECK(shares(a, b, kShareFracDefault) && shares(b, c, kShareFracDefault) && !shares(a, c, kShareFracDefault));

  std::vector<Result> order = {a, b, c};
  std::sort(order.begin(), order.end(), [](const Result& x, const Result& y) { return x.candidate() < y.candidate(); });
  std::vector<word_t> first = expected_event(5, order, 3);
  bool same = true;
  int permutations = 0;
  bool arrival_differs = false;
  std::vector<unsigned> reference = remove_on_arrival(order);
  do {
    same &= expected_event(5, order, 3) == first;
    arrival_differs |= remove_on_arrival(order) != reference;
    ++permutations;
  } while (std::next_permutation(order.begin(), order.end(),
                                 [](const Result& x, const Result& y) { return x.candidate() < y.candidate(); }));
  CHECK(permutations == 6);
  CHECK(same);
  CHECK((kept_numbers({a, b, c}) == std::vector<unsigned>{a.candidate(), c.candidate()}));

  // The same permutation check catches the arrival-order rule
  CHECK(arrival_differs);
}

void flagged_pass_through() {
  Result t = track(6, 0, 0, kAll, 100, 10);
  Result f1 = flagged(6, 3, 9, kFlagChi2);
  Result f0 = flagged(6, 1, 4, kFlagTimeout);
  auto g = resolve_ghosts({f1, t, f0});
  CHECK(g.kept.size() == 1 && g.passed.size() == 2 && g.passed[0].candidate() == f0.candidate());

  std::vector<word_t> words = expected_event(6, {f1, t, f0}, 3);
  CHECK(words.size() == 4 + 2 + 2 + 2);
  CHECK(bits(words[8], 35, 34) == kRecTrailer && bits(words[8], 27, 16) == 3 && bits(words[8], 15, 0) == 6);
  CHECK(bits(words[9], 35, 24) == 3 && bits(words[9], 23, 12) == 0);
}

}  // namespace

int main() {
  beats_round_trip();
  short_clone();
  half_and_half();
  share_threshold();
  ranking();
  order_independence();
  flagged_pass_through();
  return check::summary();
}
