// Track fit: bit-exact fixed-point engine, its double-precision twin and a plain least-squares check
#pragma once
#include <array>
#include <cstdint>
#include <vector>

#include "formats.hpp"
#include "geometry.hpp"

namespace trkfit {

// Record LSBs per 1/64 mm: a and b 1/256 mm, c 1/64 mm, y0 and ty 1/16 mm
constexpr double kRecordPerUnit[5] = {4.0, 4.0, 1.0, 0.25, 0.25};

// Register defaults, fixed before any tuning on the acceptance samples
constexpr unsigned kChi2CutDefault = 144;      // chi2_cut, LSB 1/16: 9.0
constexpr unsigned kPivotFloorDefault = 2048;  // pivot_floor, LSB 2^-16: 1/32

constexpr unsigned kFitMinHits = 6;
constexpr int kMaxRefits = 3;
constexpr int kParams = 5;  // a, b, c, y0, ty

// Header, three seed words and twelve hit slots, in dispatch-bus order
using CandidateWords = std::array<word_t, 16>;

// Reciprocal unit: mantissa m in [2^16, 2^17) is 1.16, result is 1/m with 17 fraction bits
int32_t reciprocal_seed(unsigned index);  // 128-entry table
int32_t reciprocal_mantissa(int32_t m);
struct Reciprocal {
  int32_t x = 0;  // 1/mantissa, LSB 2^-17
  int e = 0;      // position of the leading one of the pivot
};
Reciprocal reciprocal(int64_t pivot);

struct FixedFit {
  unsigned flags = 0;
  bool fitted = false;
  unsigned hit_count = 0;       // from the header
  unsigned layers_kept = 0;     // layers in the last fit, or at the flag
  unsigned layers_dropped = 0;  // dropped by the outlier loop
  unsigned layers_swapped = 0;  // another hit of the layer swapped in by the outlier loop
  int refits = 0;
  std::array<int, kLayers> slot{};  // hit slot used on each layer, -1 for none
  std::array<unsigned, kLayers> ids{};
  std::array<int32_t, kParams> seed{};   // x0, tx, c, y0, ty
  std::array<int32_t, kParams> delta{};  // LSB 2^-5 U, y0 and ty as ys and tys
  std::array<int32_t, kParams> out{};    // record fields, each in its own LSB (kRecordPerUnit)
  uint64_t chi2_sum = 0;                 // sum of squared residuals, LSB 2^-10 U^2
  unsigned chi2 = 0;                     // LSB 1/2, not saturated
  unsigned products = 0;                 // multiplier products used
  std::array<word_t, 4> record{};

  double param(int i) const;  // exact value of seed plus correction, LSB 1/64 mm
};

// Normal matrix (row-major lower triangle, LSB 2^-16) and right-hand side (LSB 2^-5 U) that one solve takes
struct SolveSums {
  std::array<int64_t, 15> a{};
  std::array<int64_t, kParams> g{};
};

// With solves set, the sums of every solve the fit runs are appended, pass 0 first
FixedFit fit_fixed(const CandidateWords& words, word_t table_entry, unsigned chi2_cut = kChi2CutDefault,
                   unsigned pivot_floor = kPivotFloorDefault, std::vector<SolveSums>* solves = nullptr);

// The solve of given sums: -1 with delta set, or the column whose pivot is below the floor. Pivots up to
// that column are returned. Sums outside the document's widths throw std::logic_error.
int solve_sums(const SolveSums& sums, unsigned pivot_floor, std::array<int32_t, kParams>& delta,
               std::array<int64_t, kParams>& pivots);

struct DoubleFit {
  unsigned flags = 0;
  bool fitted = false;
  unsigned layers_kept = 0;
  unsigned layers_dropped = 0;
  unsigned layers_swapped = 0;
  int refits = 0;
  std::array<int, kLayers> slot{};
  std::array<double, kParams> param{};  // LSB 1/64 mm
  std::array<double, kParams> sigma{};  // from the covariance, LSB 1/64 mm
  double chi2 = 0;
};

// The engine's algorithm in double precision: same hit choice, leverage table, cut, floor and outlier loop
DoubleFit fit_double(const CandidateWords& words, word_t table_entry, unsigned chi2_cut = kChi2CutDefault,
                     unsigned pivot_floor = kPivotFloorDefault);

// Absolute parameters by least squares on the given hit slots, no seed and no scaling
std::array<double, kParams> fit_plain(const CandidateWords& words, word_t table_entry,
                                      const std::array<int, kLayers>& slot);

// Worst-case multiplier products of one candidate, by step
struct ProductBudget {
  unsigned prediction, accumulate, solves, residuals, student, chi2_sum, downdates, swaps, output, total;
};
ProductBudget worst_case_products();

}  // namespace trkfit
