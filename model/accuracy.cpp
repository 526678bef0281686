// Fixed-point against double-precision fit on clean candidates
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <vector>

#include "fit.hpp"

using namespace trkfit;

namespace {

constexpr double kBarSigma = 0.1;
constexpr double kBarFraction = 0.999;
const char* const kNames[kParams] = {"a", "b", "c", "y0", "ty"};

// Seed smearing in mm, about five times the fit's own error on each parameter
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

  Generated g;
  g.entry = field_entry(region_index(seed[1], seed[4]));
  truth.k = entry_k(g.entry) / 65536.0;

  Candidate cand;
  cand.event = number & 0xFFFF;
  cand.index = number % 1000;
  cand.seed = {seed[0], seed[1], seed[3], seed[4], seed[2], 0};
  for (int l = 0; l < kLayers; ++l) {
    const double measured = track_measure(truth, l) + kHitSigmaMm * gauss(rng);
    cand.hits.push_back(Hit{unsigned(l), unsigned(number * 12 + l) & 0x3FFF, to_units(measured)});
  }
  const std::vector<word_t> w = cand.words();
  std::copy(w.begin(), w.end(), g.words.begin());
  return g;
}

double worst_finite(const std::vector<double>& v) {
  double worst = 0;
  for (double x : v)
    if (std::isfinite(x)) worst = std::max(worst, x);
  return worst;
}

double quantile(std::vector<double> v, double q) {
  if (v.empty()) return NAN;
  const size_t n = std::min(v.size() - 1, size_t(q * double(v.size())));
  std::nth_element(v.begin(), v.begin() + long(n), v.end());
  return v[n];
}

// Dependent-chain cycles of one candidate; the latencies are assumptions of the schedule, not results
unsigned chain_cycles() {
  constexpr unsigned product = 3;     // registered inputs, multiply, registered output
  constexpr unsigned add = 1;         // one pipelined adder stage
  constexpr unsigned reciprocal = 2 + 2 * (product + add);
  constexpr unsigned column = product + 2 * add + reciprocal + product + add;
  constexpr unsigned solve = kParams * column + 3 * kParams * (product + 2 * add);
  constexpr unsigned pass = product + 2 * add + product + 4 * add + product + add;
  constexpr unsigned swap = product + 2 * add + product + 2 * add;
  constexpr unsigned front = 3 * (product + add) + 2 * (product + add) + 4 * add;
  return front + (kMaxRefits + 1) * (solve + pass) + kMaxRefits * swap;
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
  std::vector<double> fit_error[kParams], record_error[kParams], sigma[kParams];
  unsigned outcome_differs = 0, not_fitted = 0, dropped = 0;
  unsigned max_products = 0;
  double twin_worst = 0;

  for (unsigned n = 0; n < count; ++n) {
    const Generated g = generate(rng, n);
    const FixedFit fx = fit_fixed(g.words, g.entry);
    const DoubleFit db = fit_double(g.words, g.entry);
    max_products = std::max(max_products, fx.products);
    if (db.layers_dropped) ++dropped;

    const bool same = fx.flags == db.flags && fx.layers_kept == db.layers_kept;
    if (!same) ++outcome_differs;
    if (!db.fitted) ++not_fitted;
    if (!same || !fx.fitted || !db.fitted) {
      for (int p = 0; p < kParams; ++p) {
        fit_error[p].push_back(INFINITY);
        record_error[p].push_back(INFINITY);
      }
      continue;
    }

    const std::array<double, kParams> plain = fit_plain(g.words, g.entry, db.slot);
    for (int p = 0; p < kParams; ++p) {
      twin_worst = std::max(twin_worst, std::fabs(plain[p] - db.param[p]) / db.sigma[p]);
      fit_error[p].push_back(std::fabs(fx.param(p) - db.param[p]) / db.sigma[p]);
      record_error[p].push_back(std::fabs(fx.out[p] / kRecordPerUnit[p] - db.param[p]) / db.sigma[p]);
      sigma[p].push_back(db.sigma[p]);
    }
  }

  std::printf("clean candidates: %u (seed %llu), 12 hits, hit sigma %.2f mm\n", count, (unsigned long long)seed,
              kHitSigmaMm);
  std::printf("seed smearing (mm): a %.2f, b %.2f, c %.2f, y0 %.2f, ty %.2f\n", kSeedSmearMm[0], kSeedSmearMm[1],
              kSeedSmearMm[2], kSeedSmearMm[3], kSeedSmearMm[4]);
  std::printf("chi2_cut %u, pivot_floor %u; outcome differs %u, double fit flagged %u, with a hit dropped %u\n",
              kChi2CutDefault, kPivotFloorDefault, outcome_differs, not_fitted, dropped);
  std::printf("double-precision twin against plain least squares: worst %.2e sigma\n", twin_worst);

  bool ok = twin_worst < 1e-6;
  std::printf("\nfit parameters; a candidate whose two fits end differently counts as outside\n");
  std::printf("%-4s %12s %14s %14s %14s\n", "par", "sigma (mm)", "within 0.1 s", "99.9% |d|/s", "worst |d|/s");
  for (int p = 0; p < kParams; ++p) {
    const auto& e = fit_error[p];
    const double within = double(std::count_if(e.begin(), e.end(), [](double v) { return v < kBarSigma; })) / count;
    const bool pass = within >= kBarFraction;
    ok = ok && pass;
    std::printf("%-4s %12.4f %13.4f%% %14.4f %14.4f %s\n", kNames[p], quantile(sigma[p], 0.5) * kUnitMm,
                100.0 * within, quantile(e, kBarFraction), worst_finite(e), pass ? "pass" : "MISS");
  }

  std::printf("\nrecord fields as sent (a, b LSB 1/256 mm; c 1/64 mm; y0, ty 1/16 mm)\n");
  for (int p = 0; p < kParams; ++p) {
    const auto& e = record_error[p];
    const double within = double(std::count_if(e.begin(), e.end(), [](double v) { return v < kBarSigma; })) / count;
    const bool pass = within >= kBarFraction;
    ok = ok && pass;
    std::printf("%-4s %12s %13.4f%% %14.4f %14.4f %s\n", kNames[p], "", 100.0 * within, quantile(e, kBarFraction),
                worst_finite(e), pass ? "pass" : "MISS");
  }

  const ProductBudget b = worst_case_products();
  std::printf("\nworst-case multiplier slots per candidate: %u (prediction %u, accumulate %u, solves %u, "
              "residuals %u, studentized %u, chi2 %u, downdates %u, swaps %u, output %u); most seen here %u\n",
              b.total, b.prediction, b.accumulate, b.solves, b.residuals, b.student, b.chi2_sum, b.downdates, b.swaps,
              b.output, max_products);
  const unsigned chain = chain_cycles();
  const unsigned slots_bound = (b.total + 7) / 8;
  const unsigned context_bound = (chain + 5) / 6;
  std::printf("cycle estimate: %u cycles on eight multipliers, %u cycles of dependent chain, "
              "%u cycles a candidate with six contexts (target 150, limit 180)\n",
              slots_bound, chain, std::max(slots_bound, context_bound));
  std::printf("%s\n", ok ? "accuracy bar met" : "accuracy bar MISSED");
  return ok ? 0 : 1;
}
