// DPI-C entry points of the solve for the shared solve unit's testbench
#include <stdexcept>
#include <vector>

#include "fit.hpp"
#include "gen.hpp"

using namespace trkfit;

namespace {

struct KeptSolve {
  SolveSums sums;
  int pass = 0;
};

std::vector<KeptSolve> kept;

}  // namespace

extern "C" {

// import "DPI-C" function int solve_dpi_generate(input int seed, input int mode, input int solves, input int pivot_floor, output int mismatches);
// Fits the candidates of generated events until at least `solves` solves are kept, and returns how many are.
// Each fit's last solve is done again from its kept sums, and a result that differs from the fit's own counts
// as a mismatch.
int solve_dpi_generate(int seed, int mode, int solves, int pivot_floor, int* mismatches) {
  kept.clear();
  *mismatches = 0;
  Generator generator{uint64_t(seed), Mode(mode)};
  for (int events = 0; int(kept.size()) < solves && events < 100000; ++events) {
    const Event event = generator.next();
    for (const auto& link : event.candidates)
      for (const Candidate& c : link) {
        std::vector<SolveSums> sums;
        const word_t entry = field_entry(region_index(c.seed.tx, c.seed.ty));
        const FixedFit f = fit_fixed(dispatch_words(c), entry, kChi2CutDefault, unsigned(pivot_floor) & 0xFFFF, &sums);
        if (sums.empty()) continue;

        std::array<int32_t, kParams> delta{};
        std::array<int64_t, kParams> pivots{};
        const int column = solve_sums(sums.back(), unsigned(pivot_floor) & 0xFFFF, delta, pivots);
        const bool same = f.flags == kFlagPivot ? column >= 0 : column < 0 && delta == f.delta;
        if (!same) ++*mismatches;

        for (size_t pass = 0; pass < sums.size(); ++pass) kept.push_back({sums[pass], int(pass)});
      }
  }
  return int(kept.size());
}

// import "DPI-C" function int solve_dpi_sums(input int index, output longint a[15], output longint g[5]);
// Sums of a kept solve; returns its pass, or -1 past the last
int solve_dpi_sums(int index, long long* a, long long* g) {
  if (index < 0 || index >= int(kept.size())) return -1;
  const KeptSolve& k = kept[size_t(index)];
  for (int i = 0; i < 15; ++i) a[i] = k.sums.a[size_t(i)];
  for (int i = 0; i < kParams; ++i) g[i] = k.sums.g[size_t(i)];
  return k.pass;
}

// import "DPI-C" function int solve_dpi_solve(input longint a[15], input longint g[5], input int pivot_floor, output int delta[5], output longint pivots[5]);
// The model's solve of given sums: -1 with delta set, the column of a pivot below the floor, or -2 for sums
// outside the widths of the fit arithmetic
int solve_dpi_solve(const long long* a, const long long* g, int pivot_floor, int* delta, long long* pivots) {
  SolveSums sums;
  for (int i = 0; i < 15; ++i) sums.a[size_t(i)] = a[i];
  for (int i = 0; i < kParams; ++i) sums.g[size_t(i)] = g[i];
  std::array<int32_t, kParams> d{};
  std::array<int64_t, kParams> p{};
  int column;
  try {
    column = solve_sums(sums, unsigned(pivot_floor) & 0xFFFF, d, p);
  } catch (const std::logic_error&) {
    column = -2;
  }
  for (int i = 0; i < kParams; ++i) {
    delta[i] = d[size_t(i)];
    pivots[i] = p[size_t(i)];
  }
  return column;
}
}
