// Upgraded fixed-point fit against its double-precision twin on clean candidates with a vertex segment
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <vector>

#include "upgrade.hpp"

using namespace trkfit;

namespace {

constexpr double kBarSigma = 0.1;
constexpr double kBarFraction = 0.999;
constexpr int kFigures = kParams + 1;  // the five parameters and q/p
const char* const kNames[kFigures] = {"a", "b", "c", "y0", "ty", "q/p"};

// As in the shipping accuracy run
constexpr double kSeedSmearMm[kParams] = {0.25, 0.25, 0.5, 3.0, 3.0};

int32_t to_units(double mm) { return int32_t(std::floor(mm / kUnitMm + 0.5)); }

struct Generated {
  CandidateWords words{};
  word_t entry = 0;
};

Generated generate(std::mt19937_64& rng, unsigned number) {
  std::uniform_real_distribution<double> flat(-1.0, 1.0);
  std::normal_distribution<double> gauss(0.0, 1.0);

  Track truth;
  truth.a = 1000.0 * flat(rng);
  truth.b = 400.0 * flat(rng);
  truth.c = 150.0 * flat(rng);
  truth.y0 = 800.0 * flat(rng);
  truth.ty = 300.0 * flat(rng);

  const double exact[kParams] = {truth.a, truth.b, truth.c, truth.y0, truth.ty};
  int32_t seed[kParams];
  for (int p = 0; p < kParams; ++p) seed[p] = to_units(exact[p] + kSeedSmearMm[p] * gauss(rng));
  const int32_t segment = to_units(truth.ty + kSegmentSigmaMm * gauss(rng));

  Generated g;
  g.entry = upgrade_field_entry(region_index(seed[1], seed[4]));
  truth.k = entry_k(g.entry) / 65536.0;

  Candidate cand;
  cand.event = number & 0xFFFF;
  cand.index = number % 1000;
  cand.seed = {seed[0], seed[1], seed[3], seed[4], seed[2], segment_field(segment)};
  for (int l = 0; l < kLayers; ++l) {
    const double measured = track_measure(truth, l) + kHitSigmaMm * gauss(rng);
    cand.hits.push_back(Hit{unsigned(l), unsigned(number * 12 + l) & 0x3FFF, to_units(measured)});
  }
  const std::vector<word_t> w = cand.words();
  std::copy(w.begin(), w.end(), g.words.begin());
  return g;
}

double quantile(std::vector<double> v, double q) {
  if (v.empty()) return NAN;
  const size_t n = std::min(v.size() - 1, size_t(q * double(v.size())));
  std::nth_element(v.begin(), v.begin() + long(n), v.end());
  return v[n];
}

double worst_finite(const std::vector<double>& v) {
  double worst = 0;
  for (double x : v)
    if (std::isfinite(x)) worst = std::max(worst, x);
  return worst;
}

// Same assumptions as the shipping estimate; q/p adds one product and its rounding after the last pass
unsigned chain_cycles() {
  constexpr unsigned product = 3;
  constexpr unsigned add = 1;
  constexpr unsigned reciprocal = 2 + 2 * (product + add);
  constexpr unsigned column = product + 2 * add + reciprocal + product + add;
  constexpr unsigned solve = kParams * column + 3 * kParams * (product + 2 * add);
  constexpr unsigned pass = product + 2 * add + product + 4 * add + product + add;
  constexpr unsigned swap = product + 2 * add + product + 2 * add;
  constexpr unsigned front = 3 * (product + add) + 2 * (product + add) + 4 * add;
  constexpr unsigned qop = product + 2 * add;
  return front + (kMaxRefits + 1) * (solve + pass) + kMaxRefits * swap + qop;
}

// Everything but q/p and the LSB of the record's ty, and one more product for q/p on a fitted track
bool same_fit(const FixedFit& shipped, const UpgradeFit& upgraded) {
  const word_t ty_field = field(0xFFFF, 15, 0), qop_field = field(0x3FF, 17, 8);
  bool same = shipped.flags == upgraded.flags && shipped.layers_kept == upgraded.layers_kept &&
              shipped.layers_dropped == upgraded.layers_dropped && shipped.layers_swapped == upgraded.layers_swapped &&
              shipped.refits == upgraded.refits && shipped.slot == upgraded.slot && shipped.delta == upgraded.delta &&
              shipped.chi2_sum == upgraded.chi2_sum && shipped.record[0] == upgraded.record[0] &&
              shipped.record[1] == upgraded.record[1] &&
              (shipped.record[2] & ~ty_field) == (upgraded.record[2] & ~ty_field) &&
              (shipped.record[3] & ~qop_field) == (upgraded.record[3] & ~qop_field) &&
              shipped.products + (upgraded.fitted ? 1 : 0) == upgraded.products;
  for (int p = 0; p < 4; ++p) same = same && shipped.out[p] == upgraded.out[p];
  return same;
}

}  // namespace

int main(int argc, char** argv) {
  unsigned count = 100000;
  uint64_t seed = 1;
  for (int i = 1; i < argc; ++i) {
    if (!std::strcmp(argv[i], "--count") && i + 1 < argc) {
      count = unsigned(std::strtoul(argv[++i], nullptr, 10));
    } else if (!std::strcmp(argv[i], "--seed") && i + 1 < argc) {
      seed = std::strtoull(argv[++i], nullptr, 10);
    } else {
      std::fprintf(stderr, "usage: %s [--count N] [--seed S]\n", argv[0]);
      return 2;
    }
  }
  if (count == 0) {
    std::fprintf(stderr, "no candidates to fit\n");
    return 2;
  }

  std::mt19937_64 rng(seed);
  std::vector<double> fit_error[kFigures], record_error[kFigures], sigma[kFigures];
  std::vector<double> shipping_sigma[kParams];
  std::vector<double> qop_inside;  // record q/p error where the field is not saturated
  unsigned outcome_differs = 0, not_fitted = 0, dropped = 0, segment_dropped = 0;
  unsigned shipping_differs = 0, max_products = 0, qop_saturated = 0;
  double twin_worst = 0;

  for (unsigned n = 0; n < count; ++n) {
    const Generated g = generate(rng, n);
    const UpgradeFit fx = fit_upgrade(g.words, g.entry);
    const UpgradeDouble db = fit_upgrade_double(g.words, g.entry);
    max_products = std::max(max_products, fx.products);
    if (db.layers_dropped) ++dropped;
    if (db.segment_dropped) ++segment_dropped;

    // Without its segment the candidate must fit exactly as in the shipping image
    CandidateWords bare = g.words;
    bare[3] &= ~field(0x3FFFF, 17, 0);
    const FixedFit shipped = fit_fixed(bare, g.entry);
    const UpgradeFit upgraded = fit_upgrade(bare, g.entry);
    if (!same_fit(shipped, upgraded)) ++shipping_differs;
    const DoubleFit shipped_double = fit_double(bare, g.entry);
    if (shipped_double.fitted)
      for (int p = 0; p < kParams; ++p) shipping_sigma[p].push_back(shipped_double.sigma[p]);

    const bool same = fx.flags == db.flags && fx.layers_kept == db.layers_kept && fx.segment_kept == db.segment_kept;
    if (!same) ++outcome_differs;
    if (!db.fitted) ++not_fitted;
    if (!same || !fx.fitted || !db.fitted) {
      for (int p = 0; p < kFigures; ++p) {
        fit_error[p].push_back(INFINITY);
        record_error[p].push_back(INFINITY);
      }
      continue;
    }

    const std::array<double, kParams> plain = fit_upgrade_plain(g.words, g.entry, db.slot, db.segment_kept);
    for (int p = 0; p < kParams; ++p) {
      twin_worst = std::max(twin_worst, std::fabs(plain[p] - db.param[p]) / db.sigma[p]);
      fit_error[p].push_back(std::fabs(fx.param(p) - db.param[p]) / db.sigma[p]);
      record_error[p].push_back(std::fabs(fx.out[p] / kUpgradeRecordPerUnit[p] - db.param[p]) / db.sigma[p]);
      sigma[p].push_back(db.sigma[p] * kUnitMm);
    }
    fit_error[kParams].push_back(std::fabs(fx.qop_value() - db.qop) / db.qop_sigma);
    // The field saturates by design, so it is judged against the double value limited to the field's range
    const double high = ((1 << (kQopFieldBits - 1)) - 1) / kQopUnitPerGev;
    const double low = -(1 << (kQopFieldBits - 1)) / kQopUnitPerGev;
    const double expected = std::min(high, std::max(low, db.qop));
    const double qop_error = std::fabs(fx.qop / kQopUnitPerGev - expected) / db.qop_sigma;
    record_error[kParams].push_back(qop_error);
    if (expected != db.qop) ++qop_saturated;
    else qop_inside.push_back(qop_error);
    sigma[kParams].push_back(db.qop_sigma);
  }

  std::printf("clean candidates: %u (seed %llu), 12 hits, hit sigma %.2f mm, vertex segment sigma %.2f mm\n", count,
              (unsigned long long)seed, kHitSigmaMm, kSegmentSigmaMm);
  std::printf("chi2_cut %u, pivot_floor %u; outcome differs %u, double fit flagged %u, with a hit dropped %u, "
              "segment dropped %u\n",
              kChi2CutDefault, kPivotFloorDefault, outcome_differs, not_fitted, dropped, segment_dropped);
  std::printf("double-precision twin against plain least squares: worst %.2e sigma\n", twin_worst);
  std::printf("upgraded fit without the segment against the shipping fit: %u candidates differ\n", shipping_differs);

  bool ok = twin_worst < 1e-6 && shipping_differs == 0;
  std::printf("\nfit values; a candidate whose two fits end differently counts as outside\n");
  std::printf("%-4s %12s %12s %14s %14s %14s\n", "par", "sigma", "shipping", "within 0.1 s", "99.9% |d|/s",
              "worst |d|/s");
  for (int p = 0; p < kFigures; ++p) {
    const auto& e = fit_error[p];
    const double within = double(std::count_if(e.begin(), e.end(), [](double v) { return v < kBarSigma; })) / count;
    const bool pass = within >= kBarFraction;
    ok = ok && pass;
    char shipped[16] = "-";
    if (p < kParams) std::snprintf(shipped, sizeof shipped, "%.4f", quantile(shipping_sigma[p], 0.5) * kUnitMm);
    std::printf("%-4s %12.5f %12s %13.4f%% %14.4f %14.4f %s\n", kNames[p], quantile(sigma[p], 0.5), shipped,
                100.0 * within, quantile(e, kBarFraction), worst_finite(e), pass ? "pass" : "MISS");
  }
  std::printf("(sigma in mm, q/p in c/GeV; shipping is the median sigma of the same hits without the segment)\n");

  std::printf("\nrecord fields as sent (a, b LSB 1/256 mm; c 1/64 mm; y0 1/16 mm; ty 1/32 mm; q/p 2^-10 c/GeV, "
              "%u saturated)\n", qop_saturated);
  for (int p = 0; p < kFigures; ++p) {
    const auto& e = record_error[p];
    const double within = double(std::count_if(e.begin(), e.end(), [](double v) { return v < kBarSigma; })) / count;
    const bool pass = within >= kBarFraction;
    ok = ok && pass;
    std::printf("%-4s %12s %12s %13.4f%% %14.4f %14.4f %s\n", kNames[p], "", "", 100.0 * within,
                quantile(e, kBarFraction), worst_finite(e), pass ? "pass" : "MISS");
  }

  const double inside = double(std::count_if(qop_inside.begin(), qop_inside.end(),
                                             [](double v) { return v < kBarSigma; })) /
                       double(qop_inside.empty() ? 1 : qop_inside.size());
  std::printf("q/p field where not saturated: %.4f%% of %zu within 0.1 sigma\n", 100.0 * inside, qop_inside.size());

  const UpgradeBudget b = worst_case_products_upgrade();
  std::printf("\nworst-case multiplier slots per candidate: %u (shipping %u, segment %u, q/p %u); most seen here %u\n",
              b.total, b.shipping.total, b.segment, b.qop, max_products);
  const unsigned chain = chain_cycles();
  const unsigned slots_bound = (b.total + 7) / 8;
  const unsigned context_bound = (chain + 5) / 6;
  std::printf("cycle estimate: %u cycles on eight multipliers, %u cycles of dependent chain, "
              "%u cycles a candidate with six contexts (target 150, limit 180)\n",
              slots_bound, chain, std::max(slots_bound, context_bound));
  std::printf("%s\n", ok ? "accuracy bar met" : "accuracy bar MISSED");
  return ok ? 0 : 1;
}
