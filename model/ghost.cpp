// Result messages and the ghost stage
#include "ghost.hpp"

#include <algorithm>

namespace trkfit {

namespace {

using wide = unsigned __int128;

wide join(const Beat& b) { return wide(b.high) << 36 | b.low; }
Beat split(wide v) { return Beat{word_t(v >> 36) & 0xFFFFFFFFFull, word_t(v) & 0xFFFFFFFFFull}; }
wide put(uint64_t v, int hi, int lo) { return (wide(v) & ((wide(1) << (hi - lo + 1)) - 1)) << lo; }
uint64_t get(wide v, int hi, int lo) { return uint64_t((v >> lo) & ((wide(1) << (hi - lo + 1)) - 1)); }

}  // namespace

std::array<Beat, 5> Result::beats() const {
  std::array<Beat, 5> b;
  b[0] = Beat{record[0], record[1]};
  b[1] = Beat{record[2], record[3]};
  wide ids_low = 0, ids_mid = 0, tail = 0;
  for (int l = 0; l < 5; ++l) ids_low |= put(ids[l], 14 * l + 13, 14 * l);
  for (int l = 5; l < 10; ++l) ids_mid |= put(ids[l], 14 * (l - 5) + 13, 14 * (l - 5));
  tail = put(ids[10], 13, 0) | put(ids[11], 27, 14) | put(layers, 39, 28) | put(commit, 59, 40);
  b[2] = split(ids_low);
  b[3] = split(ids_mid);
  b[4] = split(tail);
  return b;
}

Result Result::from_beats(const std::array<Beat, 5>& b) {
  Result r;
  r.record = {b[0].high, b[0].low, b[1].high, b[1].low};
  wide low = join(b[2]), mid = join(b[3]), tail = join(b[4]);
  for (int l = 0; l < 5; ++l) r.ids[l] = unsigned(get(low, 14 * l + 13, 14 * l));
  for (int l = 5; l < 10; ++l) r.ids[l] = unsigned(get(mid, 14 * (l - 5) + 13, 14 * (l - 5)));
  r.ids[10] = unsigned(get(tail, 13, 0));
  r.ids[11] = unsigned(get(tail, 27, 14));
  r.layers = unsigned(get(tail, 39, 28));
  r.commit = uint32_t(get(tail, 59, 40));
  return r;
}

unsigned shared_layers(const Result& a, const Result& b) {
  unsigned both = a.layers & b.layers, n = 0;
  for (int l = 0; l < kLayers; ++l)
    if ((both >> l & 1) && a.ids[l] == b.ids[l]) ++n;
  return n;
}

bool shares(const Result& a, const Result& b, unsigned share_frac) {
  unsigned shorter = std::min(a.hits(), b.hits());
  return shared_layers(a, b) * 16 >= (share_frac & 0x1F) * shorter;
}

bool better(const Result& a, const Result& b) {
  if (a.hits() != b.hits()) return a.hits() > b.hits();

  // chi2 code (8 bits) times ndf (3 bits) gives 11-bit products
  unsigned ndf_a = a.hits() - 5, ndf_b = b.hits() - 5;
  unsigned left = a.chi2() * ndf_b, right = b.chi2() * ndf_a;
  if (left != right) return left < right;

  return a.candidate() < b.candidate();
}

GhostOutcome resolve_ghosts(const std::vector<Result>& results, unsigned share_frac) {
  GhostOutcome out;
  std::vector<Result> tracks;
  for (const Result& r : results) (r.is_track() ? tracks : out.passed).push_back(r);

  std::sort(tracks.begin(), tracks.end(), better);
  for (const Result& t : tracks) {
    bool ghost = false;
    for (const Result& k : out.kept) ghost = ghost || shares(t, k, share_frac);
    (ghost ? out.removed : out.kept).push_back(t);
  }

  std::sort(out.passed.begin(), out.passed.end(),
            [](const Result& a, const Result& b) { return a.candidate() < b.candidate(); });
  return out;
}

}  // namespace trkfit
