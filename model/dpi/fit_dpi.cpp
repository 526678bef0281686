// DPI-C entry points of the fit model for the engine testbench
#include "fit.hpp"

using namespace trkfit;

extern "C" {

// import "DPI-C" function void fit_dpi_candidate(input longint unsigned words[16], input longint unsigned table_entry, input int unsigned chi2_cut, input int unsigned pivot_floor, output longint unsigned record[4], output int unsigned hit_ids[12], output int unsigned layers_used);
void fit_dpi_candidate(const unsigned long long* words, unsigned long long table_entry, unsigned int chi2_cut,
                       unsigned int pivot_floor, unsigned long long* record, unsigned int* hit_ids,
                       unsigned int* layers_used) {
  CandidateWords candidate{};
  for (int i = 0; i < 16; ++i) candidate[i] = words[i] & 0xFFFFFFFFFull;
  const FixedFit f = fit_fixed(candidate, table_entry & 0xFFFFFFFFFull, chi2_cut & 0xFFFF, pivot_floor & 0xFFFF);
  for (int i = 0; i < 4; ++i) record[i] = f.record[i];
  for (int l = 0; l < kLayers; ++l) hit_ids[l] = f.ids[l];
  *layers_used = f.layers_kept;
}

// import "DPI-C" function longint unsigned fit_dpi_table_entry(input int unsigned region);
unsigned long long fit_dpi_table_entry(unsigned int region) { return field_entry(region & (kTableEntries - 1)); }

// import "DPI-C" function int unsigned fit_dpi_leverage_entry(input int unsigned address);
unsigned int fit_dpi_leverage_entry(unsigned int address) {
  if (address >= unsigned(kLeverageEntries)) return 0;
  return leverage_entry(int(address / 48), int(address / 16 % 3), address % 16);
}

// import "DPI-C" function int unsigned fit_dpi_leverage_weight(input int unsigned index);
unsigned int fit_dpi_leverage_weight(unsigned int index) { return unsigned(leverage_weight(index)); }
}
