// Unit tests of the fixed-point fit
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <vector>

#include "check.hpp"
#include "fit.hpp"

using namespace trkfit;

namespace {

constexpr double kPi = 3.14159265358979323846;

int32_t to_units(double mm) { return int32_t(std::floor(mm / kUnitMm + 0.5)); }

struct Planted {
  int layer;
  double shift_mm;
  unsigned id;
};

// Hits exactly on the track, rounded to the coordinate LSB, plus any planted extra or moved hits
CandidateWords make_candidate(const Track& truth, const Seed& seed, unsigned layers,
                              const std::vector<Planted>& extra = {}, const std::vector<Planted>& moved = {}) {
  Candidate cand;
  cand.event = 0x1234;
  cand.index = 77;
  cand.link = 2;
  cand.seed = seed;
  for (int l = 0; l < kLayers; ++l) {
    if (!(layers >> l & 1)) continue;
    double shift = 0;
    for (const Planted& p : moved)
      if (p.layer == l) shift = p.shift_mm;
    cand.hits.push_back(Hit{unsigned(l), unsigned(100 + l), to_units(track_measure(truth, l) + shift)});
  }
  for (const Planted& p : extra)
    cand.hits.push_back(Hit{unsigned(p.layer), p.id, to_units(track_measure(truth, p.layer) + p.shift_mm)});
  CandidateWords w{};
  std::vector<word_t> v = cand.words();
  v[0] |= field(cand.link, 17, 16);
  for (size_t i = 0; i < v.size() && i < 16; ++i) w[i] = v[i];
  return w;
}

Seed seed_near(const Track& t, double da, double db, double dc, double dy0, double dty) {
  Seed s;
  s.x0 = to_units(t.a + da);
  s.tx = to_units(t.b + db);
  s.c = to_units(t.c + dc);
  s.y0 = to_units(t.y0 + dy0);
  s.ty = to_units(t.ty + dty);
  return s;
}

bool same_record(const std::array<word_t, 4>& x, const std::array<word_t, 4>& y) { return x == y; }

word_t entry_for(const Seed& s) { return field_entry(region_index(s.tx, s.ty)); }

Track example_track() {
  Track t;
  t.a = 312.5;
  t.b = -140.0;
  t.c = 42.0;
  t.y0 = -220.0;
  t.ty = 95.0;
  return t;
}

void test_reciprocal() {
  // table against its exact definition
  bool table_ok = true;
  for (unsigned i = 0; i < 128; ++i) {
    const double exact = std::ldexp(1.0, 25) / (257 + 2 * i);
    table_ok = table_ok && std::fabs(reciprocal_seed(i) - exact) <= 0.5;
  }
  CHECK(table_ok);

  // every mantissa: the Newton error term stays inside 18 bits, and the result is within 2^-15.5
  bool error_fits = true;
  double worst = 0;
  for (int32_t m = 1 << 16; m < (1 << 17); ++m) {
    const int64_t e = (int64_t(1) << 33) - int64_t(m) * reciprocal_seed(unsigned(m >> 9) & 127);
    const int64_t e25 = (e + 128) >> 8;
    error_fits = error_fits && e25 < (1 << 17) && e25 >= -(1 << 17);
    const double exact = std::ldexp(1.0, 33) / m;
    worst = std::max(worst, std::fabs(reciprocal_mantissa(m) - exact) / exact);
  }
  CHECK(error_fits);
  CHECK(worst < std::ldexp(1.0, -15) / std::sqrt(2.0));
  std::printf("reciprocal mantissa: worst relative error 2^%.2f\n", std::log2(worst));

  // every pivot below 2^23, normalisation included, against exact division
  double worst_pivot = 0;
  for (int64_t d = 1; d < (int64_t(1) << 23); ++d) {
    const Reciprocal r = reciprocal(d);
    const double value = std::ldexp(double(r.x), -17 - r.e) * double(d);
    worst_pivot = std::max(worst_pivot, std::fabs(value - 1.0));
  }
  CHECK(worst_pivot < std::ldexp(1.0, -14.5));
  std::printf("reciprocal of a pivot: worst relative error 2^%.2f\n", std::log2(worst_pivot));
}

void test_constants() {
  const double alpha = kStereoDeg * kPi / 180.0;
  CHECK(kSecMinusOne == std::floor((1.0 / std::cos(alpha) - 1.0) * std::ldexp(1.0, 25) + 0.5));
  CHECK(kTanAlpha == std::floor(std::tan(alpha) * std::ldexp(1.0, 20) + 0.5));
  CHECK(kCotAlpha == std::floor(std::ldexp(1.0, 13) / std::tan(alpha) + 0.5));
  bool exact_dz = true;
  for (int l = 0; l < kLayers; ++l) exact_dz = exact_dz && layer_constants()[l].dz == layer_dz(l) * (1 << 17);
  CHECK(exact_dz);
}

// Straight track in x with no y: every field within one record LSB, from the rounding of the u hits
void test_straight_track() {
  Track t;
  t.a = 250.0;
  t.b = 64.0;  // 4,096 U, so b dz' is a whole number of U on every layer
  const Seed seed = seed_near(t, 0.3, -0.2, 0.4, 0.0, 0.0);
  const CandidateWords w = make_candidate(t, seed, 0xFFF);
  const FixedFit f = fit_fixed(w, entry_for(seed));
  CHECK(f.fitted);
  CHECK(f.layers_kept == 0xFFF && f.layers_dropped == 0);
  CHECK(std::abs(f.out[0] - 4 * to_units(t.a)) <= 1);
  CHECK(std::abs(f.out[1] - 4 * to_units(t.b)) <= 1);
  const DoubleFit d = fit_double(w, entry_for(seed));
  bool agree = d.fitted;
  for (int p = 0; p < kParams; ++p) agree = agree && std::fabs(f.param(p) - d.param[p]) < 0.01 * d.sigma[p];
  CHECK(agree);
  std::printf("straight track, double fit: c %.3f, y0 %.3f, ty %.3f U\n", d.param[2], d.param[3], d.param[4]);
  CHECK(std::abs(f.out[2]) <= 1 && std::abs(f.out[3]) <= 1 && std::abs(f.out[4]) <= 1);
  CHECK(bits(f.record[3], 7, 0) <= 1);
  std::printf("straight track: a %d, b %d, c %d, y0 %d, ty %d U, chi2 %u/2\n", f.out[0], f.out[1], f.out[2], f.out[3],
              f.out[4], unsigned(bits(f.record[3], 7, 0)));
}

void test_outlier() {
  const Track t = example_track();
  const Seed seed = seed_near(t, 0.2, -0.3, 0.5, 2.5, -2.0);
  const word_t entry = entry_for(seed);
  Track tk = t;
  tk.k = entry_k(entry) / 65536.0;

  const FixedFit clean = fit_fixed(make_candidate(tk, seed, 0xFFF), entry);
  CHECK(clean.fitted && clean.layers_dropped == 0);

  // 2 mm on layer 7 is dropped, and the refit equals a fit that never had the hit
  const FixedFit bad = fit_fixed(make_candidate(tk, seed, 0xFFF, {}, {{7, 2.0, 0}}), entry);
  CHECK(bad.fitted);
  CHECK(bad.layers_dropped == 1u << 7);
  CHECK(bad.refits == 1);
  CHECK(bits(bad.record[0], 27, 24) == 11);
  const FixedFit without = fit_fixed(make_candidate(tk, seed, 0xFFF & ~(1u << 7)), entry);
  CHECK(bad.record[1] == without.record[1] && bad.record[2] == without.record[2] &&
        bad.record[3] == without.record[3]);
  const DoubleFit twin = fit_double(make_candidate(tk, seed, 0xFFF, {}, {{7, 2.0, 0}}), entry);
  CHECK(twin.layers_dropped == 1u << 7);

  // a second hit 3 mm off on a stereo layer loses the choice
  const FixedFit choice = fit_fixed(make_candidate(tk, seed, 0x7FF, {{5, 3.0, 999}}), entry);
  CHECK(choice.fitted && choice.layers_dropped == 0);
  CHECK(choice.ids[5] == 105);

  // four outliers: three refits, then FLAG_CHI2 with the last fit's chi2
  const CandidateWords four = make_candidate(tk, seed, 0xFFF, {}, {{0, 3.0, 0}, {3, -2.5, 0}, {8, 2.0, 0}, {11, -1.5, 0}});
  const FixedFit flagged = fit_fixed(four, entry);
  CHECK(flagged.flags == kFlagChi2);
  CHECK(bits(flagged.record[0], 35, 34) == kRecFlagged);
  CHECK(__builtin_popcount(flagged.layers_dropped) == 3);
  CHECK(bits(flagged.record[1], 11, 0) > 0);
  CHECK(flagged.products == worst_case_products().total - worst_case_products().output);
  std::printf("four outliers: dropped 0x%03x, products %u of a worst case %u\n", flagged.layers_dropped,
              flagged.products, worst_case_products().total);
}

void test_minimum_hits() {
  const Track t = example_track();
  const Seed seed = seed_near(t, 0.1, 0.1, 0.1, 1.0, 1.0);
  const word_t entry = entry_for(seed);
  Track tk = t;
  tk.k = entry_k(entry) / 65536.0;

  const unsigned five = 0x001 | 0x002 | 0x020 | 0x200 | 0x800;
  const FixedFit f5 = fit_fixed(make_candidate(tk, seed, five), entry);
  CHECK(f5.flags == kFlagFewHits);
  CHECK(bits(f5.record[0], 35, 34) == kRecFlagged && bits(f5.record[0], 27, 24) == 5);
  CHECK(bits(f5.record[1], 35, 24) == five);

  const unsigned six = five | 0x040;
  const FixedFit f6 = fit_fixed(make_candidate(tk, seed, six), entry);
  CHECK(f6.fitted && bits(f6.record[0], 27, 24) == 6);

  // an outlier among six leaves five
  const FixedFit f6bad = fit_fixed(make_candidate(tk, seed, six, {}, {{11, 2.0, 0}}), entry);
  CHECK(f6bad.flags == kFlagFewHits);
  CHECK(__builtin_popcount(unsigned(bits(f6bad.record[1], 23, 12))) == 1);
  CHECK(bits(f6bad.record[1], 35, 24) == (six & ~bits(f6bad.record[1], 23, 12)));
}

void test_pivot() {
  Track t = example_track();
  const Seed seed = seed_near(t, 0.1, 0.1, 0.1, 1.0, 1.0);
  const word_t entry = entry_for(seed);
  t.k = entry_k(entry) / 65536.0;

  // x layers only: nothing measures y
  const FixedFit no_stereo = fit_fixed(make_candidate(t, seed, 0x999), entry);
  CHECK(no_stereo.flags == kFlagPivot);
  CHECK(bits(no_stereo.record[1], 35, 24) == 0x999);

  // stereo hits in one station: ty undetermined
  const FixedFit one_station = fit_fixed(make_candidate(t, seed, 0x999 | 0x060), entry);
  CHECK(one_station.flags == kFlagPivot);

  // a floor above the cubic pivot of a full track
  const FixedFit high_floor = fit_fixed(make_candidate(t, seed, 0xFFF), entry, kChi2CutDefault, 0xFFFF);
  CHECK(high_floor.flags == kFlagPivot);
  const FixedFit normal = fit_fixed(make_candidate(t, seed, 0xFFF), entry);
  CHECK(normal.fitted);
}

// Leverage table against the exact hat matrix at the table's k
void test_leverage_table() {
  const std::array<double, kLayers> full = leverage_exact(0xFFF, kLeverageK);
  double sum = 0;
  bool full_ok = true, others_zero = true;
  for (int l = 0; l < kLayers; ++l) {
    sum += full[l];
    full_ok = full_ok && std::fabs(leverage_entry(l, l / 4, 15) - 256.0 * full[l]) <= 0.5;
    for (int station = 0; station < 3; ++station)
      if (station != l / 4) others_zero = others_zero && leverage_entry(l, station, 15) == 0;
  }
  CHECK(std::fabs(sum - kParams) < 1e-9);
  CHECK(full_ok && others_zero);
  CHECK(leverage_entry(0, 0, 15) == 105 && leverage_entry(1, 0, 15) == 171 && leverage_entry(5, 1, 15) == 105);
  CHECK(leverage_entry(5, 0, 0) == 93 && leverage_entry(1, 0, 0xD) == 0);

  // exact where one station is incomplete, close where the ten or more layers of a fit lie anywhere
  bool one_station = true;
  double worst10 = 0, worst11 = 0;
  for (unsigned mask = 0; mask < (1u << kLayers); ++mask) {
    const int n = __builtin_popcount(mask);
    if (n < 10) continue;
    const std::array<double, kLayers> h = leverage_exact(mask, kLeverageK);
    int incomplete = 0;
    for (int station = 0; station < 3; ++station) incomplete += (mask >> (4 * station) & 15) != 15;
    for (int l = 0; l < kLayers; ++l) {
      if (!(mask >> l & 1)) continue;
      unsigned index = 0;
      for (int station = 0; station < 3; ++station) index += leverage_entry(l, station, mask >> (4 * station) & 15);
      const double error = std::fabs(index / 256.0 - h[l]);
      if (incomplete <= 1) one_station = one_station && error <= 1.0 / 256;
      (n == 10 ? worst10 : worst11) = std::max(n == 10 ? worst10 : worst11, error);
    }
  }
  CHECK(one_station);

  // no entry sits near a rounding step, so the table does not depend on how the doubles were formed
  double nearest = 1.0;
  for (int station = 0; station < 3; ++station)
    for (unsigned p = 0; p < 16; ++p) {
      const std::array<double, kLayers> h =
          leverage_exact((0xFFFu & ~(0xFu << (4 * station))) | (p << (4 * station)), kLeverageK);
      for (int l = 0; l < kLayers; ++l) {
        const double v = 256.0 * (l / 4 == station ? h[l] : h[l] - full[l]);
        nearest = std::min(nearest, std::fabs(v - std::floor(v) - 0.5));
      }
    }
  CHECK(nearest > 0.003);
  CHECK(worst11 < 0.005 && worst10 < 0.1);
  std::printf("leverage table: worst error %.4f with 11 or 12 layers, %.4f with 10\n", worst11, worst10);

  // weights
  CHECK(leverage_weight(0) == 16384 && leverage_weight(128) == 23170 && leverage_weight(kLeverageIndexMax) == 92682);
  CHECK(leverage_weight(255) == leverage_weight(kLeverageIndexMax));
  bool rising = true;
  for (unsigned i = 1; i <= kLeverageIndexMax; ++i) rising = rising && leverage_weight(i) > leverage_weight(i - 1);
  CHECK(rising && leverage_weight(kLeverageIndexMax) < (1 << 17));
}

// Stereo outliers: the seed picks the wrong hit of two, or a lone stereo hit is off
void test_stereo_outliers() {
  const Track t = example_track();
  const Seed seed = seed_near(t, 0.9, 0.0, 0.0, 0.0, 0.0);
  const word_t entry = entry_for(seed);
  Track tk = t;
  tk.k = entry_k(entry) / 65536.0;
  const unsigned eleven = 0x7FF;

  // the wrong hit sits nearer the seed, is chosen, and is swapped for the true hit after the first fit
  const CandidateWords ambiguous = make_candidate(tk, seed, eleven, {{5, 1.2, 999}});
  const FixedFit swapped = fit_fixed(ambiguous, entry);
  CHECK(swapped.fitted);
  CHECK(swapped.layers_swapped == 1u << 5 && swapped.layers_dropped == 0 && swapped.refits == 1);
  CHECK(swapped.ids[5] == 105);
  const FixedFit clean = fit_fixed(make_candidate(tk, seed, eleven), entry);
  CHECK(clean.fitted && clean.layers_dropped == 0 && clean.layers_swapped == 0);
  CHECK(swapped.record[1] == clean.record[1] && swapped.record[2] == clean.record[2] &&
        swapped.record[3] == clean.record[3]);
  const DoubleFit twin = fit_double(ambiguous, entry);
  CHECK(twin.fitted && twin.layers_swapped == 1u << 5 && twin.slot[5] == swapped.slot[5]);

  // the other hit lies farther from the prediction without the layer's hit, so the layer is dropped
  const CandidateWords both_bad = make_candidate(tk, seed, eleven, {{5, -2.5, 999}}, {{5, 2.0, 0}});
  const FixedFit dropped = fit_fixed(both_bad, entry);
  CHECK(dropped.fitted);
  CHECK(dropped.layers_dropped == 1u << 5 && dropped.layers_swapped == 0);
  CHECK(bits(dropped.record[0], 27, 24) == 10);

  // a lone u hit 1.5 mm off beside the missing layer 11 is dropped, where the raw residual dropped layer 8
  const FixedFit lone = fit_fixed(make_candidate(tk, seed, eleven, {}, {{9, 1.5, 0}}), entry);
  CHECK(lone.fitted);
  CHECK(lone.layers_dropped == 1u << 9 && lone.refits == 1);
  std::printf("stereo outliers: swapped 0x%03x, dropped 0x%03x and 0x%03x\n", swapped.layers_swapped,
              dropped.layers_dropped, lone.layers_dropped);
}

// Exact LDL^T over every pattern of six or more layers: L stays well inside its 18-bit range
void test_factor_range() {
  double worst = 0;
  for (unsigned mask = 0; mask < (1u << kLayers); ++mask) {
    if (__builtin_popcount(mask) < int(kFitMinHits)) continue;
    for (double k = -2.0; k <= 2.0; k += 0.5) {
      double a[kParams][kParams] = {};
      for (int l = 0; l < kLayers; ++l) {
        if (!(mask >> l & 1)) continue;
        const double dz = layer_dz(l), s = layer_stereo(l);
        const double h[kParams] = {1, dz, dz * dz * (1 + k * dz), s, s * dz};
        for (int i = 0; i < kParams; ++i)
          for (int j = 0; j < kParams; ++j) a[i][j] += h[i] * h[j];
      }
      double lower[kParams][kParams] = {}, d[kParams] = {};
      double largest = 0;
      bool pass = true;
      for (int j = 0; j < kParams && pass; ++j) {
        d[j] = a[j][j];
        for (int m = 0; m < j; ++m) d[j] -= lower[j][m] * lower[j][m] * d[m];
        if (d[j] < kPivotFloorDefault / 65536.0) pass = false;
        for (int i = j + 1; i < kParams && pass; ++i) {
          double sum = a[i][j];
          for (int m = 0; m < j; ++m) sum -= lower[i][m] * lower[j][m] * d[m];
          lower[i][j] = sum / d[j];
          largest = std::max(largest, std::fabs(lower[i][j]));
        }
      }
      if (pass) worst = std::max(worst, largest);
    }
  }
  CHECK(worst < 8.0);
  std::printf("largest |L| of a pattern above the floor: %.2f\n", worst);
}

// The record comparison must catch a single flipped bit
void test_comparison_catches_corruption() {
  const Track t = example_track();
  const Seed seed = seed_near(t, 0.1, 0.1, 0.1, 1.0, 1.0);
  const CandidateWords w = make_candidate(t, seed, 0xFFF);
  const FixedFit f = fit_fixed(w, entry_for(seed));
  std::array<word_t, 4> corrupted = f.record;
  corrupted[1] ^= 1;
  CHECK(same_record(f.record, fit_fixed(w, entry_for(seed)).record));
  CHECK(!same_record(f.record, corrupted));
}

}  // namespace

int main() {
  test_reciprocal();
  test_constants();
  test_straight_track();
  test_outlier();
  test_minimum_hits();
  test_pivot();
  test_factor_range();
  test_leverage_table();
  test_stereo_outliers();
  test_comparison_catches_corruption();
  return check::summary();
}
