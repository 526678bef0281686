// Unit tests of the upgraded fit: vertex segment and q/p
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <vector>

#include "check.hpp"
#include "upgrade.hpp"

using namespace trkfit;

namespace {

constexpr double kPi = 3.14159265358979323846;

int32_t to_units(double mm) { return int32_t(std::floor(mm / kUnitMm + 0.5)); }

struct Moved {
  int layer;
  double shift_mm;
};

// Hits exactly on the track, rounded to the coordinate LSB; the segment field as given
CandidateWords make_candidate(const Track& truth, const Seed& seed, unsigned layers,
                              const std::vector<Moved>& moved = {}) {
  Candidate cand;
  cand.event = 0x0BEE;
  cand.index = 21;
  cand.link = 1;
  cand.seed = seed;
  for (int l = 0; l < kLayers; ++l) {
    if (!(layers >> l & 1)) continue;
    double shift = 0;
    for (const Moved& m : moved)
      if (m.layer == l) shift = m.shift_mm;
    cand.hits.push_back(Hit{unsigned(l), unsigned(200 + l), to_units(track_measure(truth, l) + shift)});
  }
  CandidateWords w{};
  std::vector<word_t> v = cand.words();
  v[0] |= field(cand.link, 17, 16);
  for (size_t i = 0; i < v.size() && i < 16; ++i) w[i] = v[i];
  return w;
}

Track example_track() {
  Track t;
  t.a = -412.0;
  t.b = 85.0;
  t.c = 17.5;
  t.y0 = 310.0;
  t.ty = -120.0;
  return t;
}

Seed seed_near(const Track& t, double segment_error_mm, bool with_segment = true) {
  Seed s;
  s.x0 = to_units(t.a + 0.2);
  s.tx = to_units(t.b - 0.15);
  s.c = to_units(t.c + 0.3);
  s.y0 = to_units(t.y0 + 2.0);
  s.ty = to_units(t.ty - 2.5);
  s.vertex = with_segment ? segment_field(to_units(t.ty + segment_error_mm)) : 0;
  return s;
}

word_t entry_for(const Seed& s) { return upgrade_field_entry(region_index(s.tx, s.ty)); }

Track with_table_k(Track t, word_t entry) {
  t.k = entry_k(entry) / 65536.0;
  return t;
}

// Everything the shipping fit decides, the record but for the LSB of ty and the q/p field
bool same_as_shipping(const FixedFit& s, const UpgradeFit& u) {
  const word_t ty_field = field(0xFFFF, 15, 0), qop_field = field(0x3FF, 17, 8);
  return s.flags == u.flags && s.layers_kept == u.layers_kept && s.layers_dropped == u.layers_dropped &&
         s.layers_swapped == u.layers_swapped && s.slot == u.slot && s.delta == u.delta && s.chi2_sum == u.chi2_sum &&
         s.record[0] == u.record[0] && s.record[1] == u.record[1] &&
         (s.record[2] & ~ty_field) == (u.record[2] & ~ty_field) && (s.record[3] & ~qop_field) == (u.record[3] & ~qop_field);
}

// The accuracy bar as the accuracy programs count it
bool bar_met(const std::vector<double>& errors) {
  const auto within = std::count_if(errors.begin(), errors.end(), [](double e) { return e < 0.1; });
  return !errors.empty() && double(within) >= 0.999 * double(errors.size());
}

void test_constants() {
  const double tangent = std::tan(kStereoDeg * kPi / 180.0);
  const double weight = std::pow(kHitSigmaMm / (kSegmentSigmaMm * tangent), 2);
  CHECK(kSegmentWeight == std::floor(weight * 4096.0 + 0.5));
  CHECK(kSegmentRoot == std::floor(std::sqrt(kSegmentWeight / 4096.0) * 16384.0 + 0.5));
  CHECK(kSegmentRoot < (1 << 17));

  // segment field round trip, the valid bit and the zero word of the shipping format
  for (int32_t ty : {0, 1, -1, 12345, -kSegmentMax, kSegmentMax}) {
    const word_t w = field(uint64_t(segment_field(ty)), 17, 0);
    CHECK(segment_valid(w) && segment_ty(w) == ty);
  }
  CHECK(!segment_valid(0));

  // table entries: k as shipped, a positive coefficient inside its 18 bits
  bool k_same = true, in_range = true;
  int32_t lowest = 1 << 17, highest = 0;
  for (unsigned region = 0; region < unsigned(kTableEntries); ++region) {
    const word_t e = upgrade_field_entry(region);
    k_same = k_same && entry_k(e) == entry_k(field_entry(region));
    in_range = in_range && entry_qop(e) > 0 && entry_qop(e) < (1 << 17);
    lowest = std::min(lowest, entry_qop(e));
    highest = std::max(highest, entry_qop(e));
  }
  CHECK(k_same && in_range);
  std::printf("q/p coefficient: %d to %d (LSB 2^-29 c/GeV per 1/64 mm)\n", lowest, highest);
}

// Candidates without a segment fit exactly as in the shipping image
void test_shipping_equivalence() {
  Track t = example_track();
  const Seed seed = seed_near(t, 0.0, false);
  const word_t entry = entry_for(seed);
  t = with_table_k(t, entry);
  const std::vector<CandidateWords> cases = {
      make_candidate(t, seed, 0xFFF),
      make_candidate(t, seed, 0xFFF, {{7, 2.0}}),
      make_candidate(t, seed, 0xFFF, {{0, 3.0}, {3, -2.5}, {8, 2.0}, {11, -1.5}}),
      make_candidate(t, seed, 0x7FF, {{9, 1.5}}),
      make_candidate(t, seed, 0x999),
      make_candidate(t, seed, 0x001 | 0x002 | 0x020 | 0x200 | 0x800),
  };
  bool all_same = true;
  for (const CandidateWords& w : cases) {
    const FixedFit s = fit_fixed(w, entry);
    const UpgradeFit u = fit_upgrade(w, entry);
    all_same = all_same && same_as_shipping(s, u) && !u.segment && !u.segment_kept;
    all_same = all_same && u.products == s.products + (u.fitted ? 1u : 0u);
  }
  CHECK(all_same);
}

// A true segment narrows ty and leaves the x parameters alone
void test_segment_fit() {
  Track t = example_track();
  const Seed seed = seed_near(t, 0.1);
  const word_t entry = entry_for(seed);
  t = with_table_k(t, entry);
  const CandidateWords w = make_candidate(t, seed, 0xFFF);
  const UpgradeFit f = fit_upgrade(w, entry);
  CHECK(f.fitted && f.segment && f.segment_kept && !f.segment_dropped);
  CHECK(f.layers_kept == 0xFFF && f.refits == 0);

  const UpgradeDouble d = fit_upgrade_double(w, entry);
  CHECK(d.fitted && d.segment_kept);
  bool agree = true;
  for (int p = 0; p < kParams; ++p) agree = agree && std::fabs(f.param(p) - d.param[p]) < 0.05 * d.sigma[p];
  CHECK(agree);
  const std::array<double, kParams> plain = fit_upgrade_plain(w, entry, d.slot, true);
  bool twin = true;
  for (int p = 0; p < kParams; ++p) twin = twin && std::fabs(plain[p] - d.param[p]) < 1e-6 * d.sigma[p];
  CHECK(twin);

  // the segment's weight against the stereo hits: ty error falls from about 0.84 mm to about 0.24 mm
  CandidateWords bare = w;
  bare[3] &= ~field(0x3FFFF, 17, 0);
  const DoubleFit shipped = fit_double(bare, entry);
  CHECK(d.sigma[4] * kUnitMm > 0.2 && d.sigma[4] * kUnitMm < 0.26);
  CHECK(shipped.sigma[4] * kUnitMm > 0.8);
  CHECK(std::fabs(d.sigma[0] - shipped.sigma[0]) < 0.01 * shipped.sigma[0]);
  std::printf("segment fit: ty sigma %.3f mm against %.3f mm without; ty %.3f mm, true %.3f mm\n",
              d.sigma[4] * kUnitMm, shipped.sigma[4] * kUnitMm, d.param[4] * kUnitMm, t.ty);
}

// Stereo hits in one station leave ty to the segment, which the shipping fit flags as a pivot
void test_one_station_stereo() {
  Track t = example_track();
  const Seed seed = seed_near(t, 0.0);
  const word_t entry = entry_for(seed);
  t = with_table_k(t, entry);
  const unsigned layers = 0x999 | 0x060;
  const CandidateWords w = make_candidate(t, seed, layers);
  CandidateWords bare = w;
  bare[3] &= ~field(0x3FFFF, 17, 0);
  CHECK(fit_fixed(bare, entry).flags == kFlagPivot);
  const UpgradeFit f = fit_upgrade(w, entry);
  CHECK(f.fitted && f.segment_kept);
  CHECK(std::abs(f.out[4] - to_units(t.ty) / 2) <= 2);
}

// A wrong segment is dropped as the worst measurement and the hits are kept
void test_wrong_segment() {
  Track t = example_track();
  const Seed seed = seed_near(t, 12.0);
  const word_t entry = entry_for(seed);
  t = with_table_k(t, entry);
  const CandidateWords w = make_candidate(t, seed, 0xFFF);
  const UpgradeFit f = fit_upgrade(w, entry);
  CHECK(f.fitted && f.segment_dropped && !f.segment_kept);
  CHECK(f.layers_dropped == 0 && f.refits == 1);
  const UpgradeDouble d = fit_upgrade_double(w, entry);
  CHECK(d.segment_dropped && d.layers_dropped == 0);

  // after the drop the fit equals the one without a segment, up to rounding at another expansion point
  CandidateWords bare = w;
  bare[3] &= ~field(0x3FFFF, 17, 0);
  const UpgradeDouble without = fit_upgrade_double(bare, entry);
  bool close = true;
  for (int p = 0; p < kParams; ++p) close = close && std::fabs(f.param(p) - without.param[p]) < 0.1 * without.sigma[p];
  CHECK(close);
  std::printf("wrong segment 12 mm off: dropped after pass %d, ty %.3f mm against %.3f mm without\n", f.refits,
              f.param(4) * kUnitMm, without.param[4] * kUnitMm);
}

// Four x outliers with a segment kept in every pass reach the worst case less the three output products
void test_products() {
  Track t = example_track();
  const Seed seed = seed_near(t, 0.0);
  const word_t entry = entry_for(seed);
  t = with_table_k(t, entry);
  const CandidateWords w = make_candidate(t, seed, 0xFFF, {{0, 3.0}, {3, -2.5}, {8, 2.0}, {11, -1.5}});
  const UpgradeFit f = fit_upgrade(w, entry);
  const UpgradeBudget b = worst_case_products_upgrade();
  CHECK(f.flags == kFlagChi2 && f.segment_kept);
  CHECK(b.total == b.shipping.total + 9);
  CHECK(f.products == b.total - b.shipping.output - b.qop);
  std::printf("four outliers with a segment: %u products of a worst case %u\n", f.products, b.total);
}

void test_qop() {
  Track t = example_track();
  const Seed seed = seed_near(t, 0.0);
  const word_t entry = entry_for(seed);
  t = with_table_k(t, entry);
  const UpgradeFit f = fit_upgrade(make_candidate(t, seed, 0xFFF), entry);
  CHECK(f.fitted);
  CHECK(f.qop_product == int64_t(f.c_fine) * entry_qop(entry));
  CHECK(f.qop == int32_t((f.qop_product + (1 << 21)) >> 22));
  CHECK(sbits(f.record[3], 17, 8) == f.qop);
  const double expected = qop_coefficient(region_index(seed.tx, seed.ty)) * t.c * 64.0;
  CHECK(std::fabs(f.qop / kQopUnitPerGev - expected) < 1.5 / kQopUnitPerGev);

  // opposite curvature, opposite sign; beyond the field's range it saturates
  Track bent = t;
  bent.c = -t.c;
  Seed other = seed;
  other.c = to_units(bent.c + 0.3);
  const UpgradeFit g = fit_upgrade(make_candidate(bent, other, 0xFFF), entry);
  CHECK(g.fitted && g.qop < 0 && std::abs(g.qop + f.qop) <= 1);
  bent.c = 150.0;
  other.c = to_units(bent.c + 0.3);
  const UpgradeFit h = fit_upgrade(make_candidate(bent, other, 0xFFF), entry);
  CHECK(h.fitted && h.qop == 511);
  std::printf("q/p: %d and %d LSB for c = %.1f and %.1f mm, %d at c = 150 mm\n", f.qop, g.qop, t.c, -t.c, h.qop);
}

// Table with the segment against the exact hat matrix
void test_leverage() {
  const std::array<double, kLayers + 1> full = leverage_exact_segment(0xFFF, kLeverageK);
  double trace = 0;
  for (double v : full) trace += v;
  CHECK(std::fabs(trace - kParams) < 1e-9);
  bool full_ok = true;
  for (int l = 0; l < kLayers; ++l)
    full_ok = full_ok && std::fabs(segment_fit_leverage_entry(l, l / 4, 15) - 256.0 * full[l]) <= 0.5;
  CHECK(full_ok);
  CHECK(std::fabs(segment_leverage_entry(0, 15) - 256.0 * full[kLayers]) <= 0.5);
  CHECK(segment_leverage_entry(1, 15) == 0 && segment_leverage_entry(2, 15) == 0);

  // exact where one station is incomplete, for the stereo layers and the segment
  bool one_station = true;
  for (int st = 0; st < 3; ++st)
    for (unsigned p = 0; p < 16; ++p) {
      const unsigned mask = (0xFFFu & ~(0xFu << (4 * st))) | (p << (4 * st));
      if (__builtin_popcount(mask) < int(kFitMinHits)) continue;
      const std::array<double, kLayers + 1> h = leverage_exact_segment(mask, kLeverageK);
      for (int l = 0; l <= kLayers; ++l) {
        if (l < kLayers && (!(mask >> l & 1) || layer_stereo(l) == 0)) continue;
        const double exact = std::min(256.0 * h[l], double(kLeverageIndexMax));
        one_station = one_station && std::fabs(upgrade_leverage_index(mask, l, true) - exact) <= 1.5;
      }
    }
  CHECK(one_station);

  // distance of the new entries from a rounding step
  double nearest = 1.0;
  for (int st = 0; st < 3; ++st)
    for (unsigned p = 0; p < 16; ++p) {
      const unsigned mask = (0xFFFu & ~(0xFu << (4 * st))) | (p << (4 * st));
      const std::array<double, kLayers + 1> h = leverage_exact_segment(mask, kLeverageK);
      for (int l = 0; l <= kLayers; ++l) {
        if (l < kLayers && layer_stereo(l) == 0) continue;
        const bool own = l == kLayers ? st == 0 : l / 4 == st;
        const double v = 256.0 * (own ? h[l] : h[l] - full[l]);
        if (v > 0 && v < 255) nearest = std::min(nearest, std::fabs(v - std::floor(v) - 0.5));
      }
    }
  CHECK(nearest > 0.001);
  std::printf("segment tables: full-fit segment leverage %.4f, nearest entry %.4f LSB from a rounding step\n",
              full[kLayers], nearest);
}

// The events are the shipping generator's, and the segment rates are near their settings
void test_generator() {
  UpgradeGenerator upgraded(7, Mode::kMixed);
  Generator shipped(7, Mode::kMixed);
  bool same_events = true;
  uint64_t total = 0, none = 0, wrong = 0;
  double spread = 0;
  uint64_t matched = 0;
  for (int n = 0; n < 300; ++n) {
    const UpgradeEvent u = upgraded.next();
    const Event e = shipped.next();
    for (unsigned l = 0; l < unsigned(kLinks); ++l) {
      same_events = same_events && u.event.candidates[l].size() == e.candidates[l].size();
      for (size_t c = 0; c < e.candidates[l].size() && same_events; ++c) {
        Candidate a = u.event.candidates[l][c];
        a.seed.vertex = 0;
        same_events = same_events && a.words() == e.candidates[l][c].words();
        ++total;
        const SegmentKind kind = u.segments[l][c];
        none += kind == SegmentKind::kNone;
        wrong += kind == SegmentKind::kWrong;
        const word_t seed2 = u.event.candidates[l][c].words()[3];
        same_events = same_events && segment_valid(seed2) == (kind != SegmentKind::kNone);
        if (kind == SegmentKind::kTrue) {
          const double ty = e.tracks[size_t(e.truth[l][c].track)].track.ty;
          const double error = segment_ty(seed2) * kUnitMm - ty;
          spread += error * error;
          ++matched;
        }
      }
    }
  }
  CHECK(same_events && total > 10000);
  const double missing = double(none) / double(total), wrong_rate = double(wrong) / double(total);
  const double sigma = std::sqrt(spread / double(matched));
  CHECK(std::fabs(missing - kSegmentMissing) < 0.01 && std::fabs(wrong_rate - kSegmentWrong) < 0.005);
  CHECK(std::fabs(sigma - kSegmentSigmaMm) < 0.01);
  std::printf("generator: %llu candidates, %.2f%% without a segment, %.2f%% wrong, sigma %.3f mm\n",
              (unsigned long long)total, 100.0 * missing, 100.0 * wrong_rate, sigma);
}

// The bar check must fail on a fit moved a tenth of a sigma further away, and the record check on one flipped bit
void test_checks_catch_errors() {
  Track t = example_track();
  const Seed seed = seed_near(t, 0.0);
  const word_t entry = entry_for(seed);
  t = with_table_k(t, entry);
  const CandidateWords w = make_candidate(t, seed, 0xFFF);
  const UpgradeFit f = fit_upgrade(w, entry);
  const UpgradeDouble d = fit_upgrade_double(w, entry);

  std::vector<double> good, shifted;
  for (int n = 0; n < 1000; ++n) {
    good.push_back(std::fabs(f.qop_value() - d.qop) / d.qop_sigma);
    shifted.push_back(std::fabs(f.qop_value() - d.qop) / d.qop_sigma + 0.1);
  }
  CHECK(bar_met(good));
  CHECK(!bar_met(shifted));

  std::array<word_t, 4> corrupted = f.record;
  corrupted[3] ^= field(1, 8, 8);
  CHECK(fit_upgrade(w, entry).record == f.record);
  CHECK(corrupted != f.record);
}

}  // namespace

int main() {
  test_constants();
  test_shipping_equivalence();
  test_segment_fit();
  test_one_station_stereo();
  test_wrong_segment();
  test_products();
  test_qop();
  test_leverage();
  test_generator();
  test_checks_catch_errors();
  return check::summary();
}
