// Track-fit image: word formats, mirror of trkfit_pkg
#pragma once
#include <array>
#include <cstdint>
#include <vector>

namespace trkfit {

using word_t = uint64_t;  // 36 bits used

constexpr int kLinks = 4;
constexpr int kEngines = 12;
constexpr int kLayers = 12;
constexpr int kMaxHits = 12;
constexpr int kMaxSeeds = 3;
constexpr int kFrameMaxWords = 200;
constexpr int kTableEntries = 2048;
constexpr int kFitMHz = 90;
constexpr int kDispatchDeadline = 300 * kFitMHz;
constexpr int kEventDeadline = 340 * kFitMHz;
constexpr int kSkewAllowance = 100 * kFitMHz;

constexpr unsigned kKindCand = 0;
constexpr unsigned kKindEoe = 1;

constexpr unsigned kRecTrack = 1;
constexpr unsigned kRecFlagged = 2;
constexpr unsigned kRecTrailer = 3;

enum Flag : unsigned {
  kFlagChi2 = 1u << 0,
  kFlagFewHits = 1u << 1,
  kFlagPivot = 1u << 2,
  kFlagTimeout = 1u << 3,
  kFlagAlone = 1u << 4,
  kFlagLate = 1u << 5,
};

enum EventFlag : unsigned {
  kEvDeadline = 1u << 0,
  kEvMissing = 1u << 1,
  kEvSkew = 1u << 2,
  kEvUnlocked = 1u << 3,
  kEvStoreFull = 1u << 4,
  kEvEvicted = 1u << 5,
};

inline uint64_t bits(word_t w, int hi, int lo) { return (w >> lo) & ((uint64_t(1) << (hi - lo + 1)) - 1); }
inline int64_t sbits(word_t w, int hi, int lo) {
  int n = hi - lo + 1;
  int64_t v = int64_t(bits(w, hi, lo));
  return (v ^ (int64_t(1) << (n - 1))) - (int64_t(1) << (n - 1));
}
inline word_t field(uint64_t v, int hi, int lo) { return (v & ((uint64_t(1) << (hi - lo + 1)) - 1)) << lo; }

struct Hit {
  unsigned layer = 0;   // 0..11
  unsigned id = 0;      // 14 bits
  int32_t pos = 0;      // signed 18 bits, LSB 1/64 mm
  word_t word() const { return field(layer, 35, 32) | field(id, 31, 18) | field(uint64_t(pos), 17, 0); }
  static Hit from(word_t w) { return Hit{unsigned(bits(w, 35, 32)), unsigned(bits(w, 31, 18)), int32_t(sbits(w, 17, 0))}; }
};

// Seed parameters, signed 18 bits, LSB 1/64 mm of displacement at dz = 1024 mm
struct Seed {
  int32_t x0 = 0, tx = 0, y0 = 0, ty = 0, c = 0, vertex = 0;
};

struct Candidate {
  unsigned event = 0;   // 16 bits
  unsigned index = 0;   // 10 bits, within event and link
  unsigned link = 0;    // 2 bits
  unsigned n_seeds = 3;
  Seed seed;
  std::vector<Hit> hits;  // at most 12

  word_t header() const {
    return field(kKindCand, 35, 34) | field(hits.size(), 33, 30) | field(n_seeds, 29, 28) | field(index, 27, 18) |
           field(link, 17, 16) | field(event, 15, 0);
  }
  std::vector<word_t> words() const {  // as on the link, link field zero
    std::vector<word_t> w;
    w.push_back(header() & ~field(3, 17, 16));
    const word_t s[3] = {field(uint64_t(seed.x0), 35, 18) | field(uint64_t(seed.tx), 17, 0),
                         field(uint64_t(seed.y0), 35, 18) | field(uint64_t(seed.ty), 17, 0),
                         field(uint64_t(seed.c), 35, 18) | field(uint64_t(seed.vertex), 17, 0)};
    for (unsigned i = 0; i < n_seeds; ++i) w.push_back(s[i]);
    for (const Hit& h : hits) w.push_back(h.word());
    return w;
  }
};

inline word_t eoe_word(unsigned event, unsigned count) {
  return field(kKindEoe, 35, 34) | field(count, 27, 18) | field(event, 15, 0);
}

// Region index, 11 bits: {tx bin (6), |ty| bin (5)}
inline unsigned region_index(int32_t tx, int32_t ty) {
  int bx = (tx >> 11) + 32;
  bx = bx < 0 ? 0 : (bx > 63 ? 63 : bx);
  int ay = ty < 0 ? -ty : ty;
  int by = (ay >> 11) > 31 ? 31 : (ay >> 11);
  return unsigned(bx << 5 | by);
}

}  // namespace trkfit
