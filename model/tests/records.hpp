// Hand-made result messages for the ghost and merger tests
#pragma once
#include "ghost.hpp"

namespace records {

using namespace trkfit;

// A fitted track on the given layers; hit identifiers come from `base` + layer
inline Result track(unsigned event, unsigned link, unsigned index, unsigned layers, unsigned base, unsigned chi2) {
  Result r;
  r.layers = layers;
  for (int l = 0; l < kLayers; ++l) r.ids[l] = (layers >> l & 1) ? (base + unsigned(l)) & 0x3FFF : 0;
  unsigned hits = unsigned(__builtin_popcount(layers));
  r.record[0] = field(kRecTrack, 35, 34) | field(hits, 27, 24) | field(link << 10 | index, 23, 12) | field(event, 11, 0);
  r.record[1] = field(100 + index, 35, 18) | field(7, 17, 0);
  r.record[2] = field(3, 35, 18) | field(base, 17, 0);
  r.record[3] = field(5, 35, 18) | field(chi2, 7, 0);
  return r;
}

inline Result flagged(unsigned event, unsigned link, unsigned index, unsigned flag) {
  Result r;
  r.record[0] = field(kRecFlagged, 35, 34) | field(flag, 33, 28) | field(4, 27, 24) | field(link << 10 | index, 23, 12) |
                field(event, 11, 0);
  r.record[1] = field(0x00F, 35, 24) | field(0, 23, 12) | field(0xFFF, 11, 0);
  return r;
}

constexpr unsigned kAll = 0xFFF;

}  // namespace records
