// Acceptance bars for noise, good hits, ghosts and true tracks on a mixed sample
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>

#include "gen.hpp"
#include "ghost.hpp"

using namespace trkfit;

namespace {

struct Count {
  uint64_t hit = 0, total = 0;
  double percent() const { return total ? 100.0 * double(hit) / double(total) : 0.0; }
};

bool uses(const Result& r, const Hit& h) { return r.is_track() && (r.layers >> h.layer & 1) && r.ids[h.layer] == h.id; }

unsigned owned_hits(const Result& r, const TrueTrack& t) {
  unsigned n = 0;
  for (int l = 0; l < kLayers; ++l)
    if ((r.layers >> l & 1) && t.hits[l].present && t.hits[l].id == r.ids[l]) ++n;
  return n;
}

void usage() {
  std::fprintf(stderr,
               "usage: acceptance [--candidates N] [--seed S] [--share-frac F] [--chi2-cut C] [--pivot-floor P]\n");
  std::exit(2);
}

}  // namespace

int main(int argc, char** argv) {
  uint64_t want = 200000, seed = 1;
  FitSettings settings;
  for (int i = 1; i < argc; ++i) {
    if (i + 1 >= argc) usage();
    char* end = nullptr;
    unsigned long long v = std::strtoull(argv[i + 1], &end, 0);
    if (!end || *end) usage();
    if (!std::strcmp(argv[i], "--candidates")) want = v;
    else if (!std::strcmp(argv[i], "--seed")) seed = v;
    else if (!std::strcmp(argv[i], "--share-frac")) settings.share_frac = unsigned(v);
    else if (!std::strcmp(argv[i], "--chi2-cut")) settings.chi2_cut = unsigned(v);
    else if (!std::strcmp(argv[i], "--pivot-floor")) settings.pivot_floor = unsigned(v);
    else usage();
    ++i;
  }
  if (want < 100000) {
    std::fprintf(stderr, "acceptance: the sample must hold at least 100000 candidates\n");
    return 2;
  }

  Generator gen(seed, Mode::kMixed);
  Count noise, ambiguity, good, ghosts, clones, halves, tracks;
  uint64_t candidates = 0, events = 0, flagged = 0, ghosts_by_fit = 0;
  uint64_t flag_counts[6] = {};
  uint64_t lost_by[4] = {};
  Count near_noise[3];  // used noise hits within 0.5 mm, 0.5 to 1 mm, beyond
  uint64_t far_used_stereo = 0;
  uint64_t good_lost_flagged = 0;
  uint64_t swaps = 0, swaps_to_good = 0;
  double leverage_error[3] = {};  // 11 or 12 layers, 10, 9 or fewer
  uint64_t leverage_count[3] = {};

  while (candidates < want) {
    Event e = gen.next();
    ++events;

    // Fit every candidate, then the ghost stage on the event
    std::vector<Result> results;
    for (unsigned l = 0; l < unsigned(kLinks); ++l)
      for (const Candidate& c : e.candidates[l]) results.push_back(fit_result(c, settings));
    GhostOutcome g = resolve_ghosts(results, settings.share_frac);
    std::vector<bool> kept(results.size(), false);
    std::vector<bool> track_found(e.tracks.size(), false);
    std::vector<bool> track_has_primary(e.tracks.size(), false);
    std::vector<int> primary_state(e.tracks.size(), 0);  // 1 flagged, 2 removed by the ghost stage, 3 kept
    for (const Result& k : g.kept) {
      for (size_t i = 0; i < results.size(); ++i)
        if (results[i].candidate() == k.candidate()) kept[i] = true;
      for (size_t t = 0; t < e.tracks.size(); ++t)
        if (3 * owned_hits(k, e.tracks[t]) >= 2 * k.hits()) track_found[t] = true;
    }

    size_t n = 0;
    for (unsigned l = 0; l < unsigned(kLinks); ++l)
      for (size_t c = 0; c < e.candidates[l].size(); ++c, ++n) {
        const Candidate& cand = e.candidates[l][c];
        const CandidateTruth& truth = e.truth[l][c];
        const Result& r = results[n];
        ++candidates;
        if (!r.is_track()) {
          ++flagged;
          for (int f = 0; f < 6; ++f) flag_counts[f] += r.flags() >> f & 1;
        }

        if (truth.origin == Origin::kPrimary) {
          const word_t entry = field_entry(region_index(cand.seed.tx, cand.seed.ty));
          const FixedFit f = fit_fixed(dispatch_words(cand), entry, settings.chi2_cut, settings.pivot_floor);
          for (int l = 0; l < kLayers; ++l)
            if (f.layers_swapped >> l & 1) {
              ++swaps;
              swaps_to_good += f.slot[l] >= 0 && truth.kinds[size_t(f.slot[l])] == HitKind::kGood;
            }

          // table leverage against the exact one on the layers of the last fit
          if (r.is_track()) {
            const int n = __builtin_popcount(r.layers);
            const int bin = n >= 11 ? 0 : (n == 10 ? 1 : 2);
            const std::array<double, kLayers> exact = leverage_exact(r.layers, entry_k(entry) / 65536.0);
            for (int l = 0; l < kLayers; ++l) {
              if (!(r.layers >> l & 1)) continue;
              unsigned index = 0;
              for (int station = 0; station < 3; ++station)
                index += leverage_entry(l, station, r.layers >> (4 * station) & 15);
              leverage_error[bin] += std::fabs(index / 256.0 - exact[l]);
              leverage_count[bin]++;
            }
          }

          track_has_primary[size_t(truth.track)] = true;
          primary_state[size_t(truth.track)] = !r.is_track() ? 1 : (kept[n] ? 3 : 2);
          for (size_t h = 0; h < cand.hits.size(); ++h) {
            bool used = uses(r, cand.hits[h]);
            switch (truth.kinds[h]) {
              case HitKind::kGood:
                good.total++;
                good.hit += !used;
                good_lost_flagged += !r.is_track();
                break;
              case HitKind::kNoise: {
                noise.total++;
                noise.hit += !used;
                int32_t off = cand.hits[h].pos - e.tracks[size_t(truth.track)].hits[cand.hits[h].layer].pos;
                int bin = std::abs(off) < 32 ? 0 : (std::abs(off) < 64 ? 1 : 2);
                near_noise[bin].total++;
                near_noise[bin].hit += used;
                far_used_stereo += used && bin == 2 && layer_stereo(int(cand.hits[h].layer)) != 0;
                break;
              }
              case HitKind::kAmbiguity:
                ambiguity.total++;
                ambiguity.hit += !used;
                break;
            }
          }
        } else {
          Count& kind = truth.origin == Origin::kClone ? clones : halves;
          kind.total++;
          kind.hit += !kept[n];
          ghosts.total++;
          ghosts.hit += !kept[n];
          ghosts_by_fit += !r.is_track();
        }
      }

    for (size_t t = 0; t < e.tracks.size(); ++t)
      if (track_has_primary[t]) {
        tracks.total++;
        tracks.hit += !track_found[t];
        if (!track_found[t]) lost_by[primary_state[t]]++;
      }
  }

  Count wrong{noise.hit + ambiguity.hit, noise.total + ambiguity.total};

  std::printf("sample: mixed, seed %llu, %llu events, %llu candidates\n", (unsigned long long)seed,
              (unsigned long long)events, (unsigned long long)candidates);
  std::printf("settings: chi2_cut %u, pivot_floor %u, share_frac %u\n", settings.chi2_cut, settings.pivot_floor,
              settings.share_frac);
  std::printf("flagged candidates: %llu (chi2 %llu, few hits %llu, pivot %llu)\n", (unsigned long long)flagged,
              (unsigned long long)flag_counts[0], (unsigned long long)flag_counts[1],
              (unsigned long long)flag_counts[2]);
  std::printf("extra stereo hits removed: %.3f%% of %llu, with the noise hits: %.3f%%\n", ambiguity.percent(),
              (unsigned long long)ambiguity.total, wrong.percent());
  std::printf("short clones removed: %.3f%% of %llu, half-and-half removed: %.3f%% of %llu, flagged by the fit: %llu\n",
              clones.percent(), (unsigned long long)clones.total, halves.percent(), (unsigned long long)halves.total,
              (unsigned long long)ghosts_by_fit);

  std::printf("noise hits used by distance from the true hit: %.1f%% of %llu within 0.5 mm, %.1f%% of %llu at 0.5 to 1 mm, "
              "%.1f%% of %llu beyond\n",
              near_noise[0].percent(), (unsigned long long)near_noise[0].total, near_noise[1].percent(),
              (unsigned long long)near_noise[1].total, near_noise[2].percent(), (unsigned long long)near_noise[2].total);
  std::printf("noise hits used beyond 1 mm on stereo layers: %llu\n", (unsigned long long)far_used_stereo);
  std::printf("good hits lost in flagged candidates: %llu of %llu\n", (unsigned long long)good_lost_flagged,
              (unsigned long long)good.hit);
  std::printf("layers swapped in primaries: %llu, to the true hit: %llu\n", (unsigned long long)swaps,
              (unsigned long long)swaps_to_good);
  std::printf("leverage table against exact, mean |error| on the last fit's layers: %.4f with 11 or 12, %.4f with 10, "
              "%.4f with fewer\n",
              leverage_error[0] / double(leverage_count[0] ? leverage_count[0] : 1),
              leverage_error[1] / double(leverage_count[1] ? leverage_count[1] : 1),
              leverage_error[2] / double(leverage_count[2] ? leverage_count[2] : 1));
  std::printf("true tracks lost with the primary flagged: %llu, removed as a ghost: %llu, kept: %llu\n",
              (unsigned long long)lost_by[1], (unsigned long long)lost_by[2], (unsigned long long)lost_by[3]);

  struct Bar {
    const char* name;
    const Count& count;
    bool at_least;
    double limit;
  };
  const Bar bars[] = {
      {"injected noise hits removed", noise, true, 95.0},
      {"good hits lost", good, false, 2.0},
      {"ghosts removed", ghosts, true, 90.0},
      {"true tracks lost", tracks, false, 1.0},
  };
  int missed = 0;
  for (const Bar& b : bars) {
    bool ok = b.count.total > 0 && (b.at_least ? b.count.percent() >= b.limit : b.count.percent() <= b.limit);
    missed += !ok;
    std::printf("%-28s %8.3f%%  (%llu of %llu)  bar %s %.0f%%  %s\n", b.name, b.count.percent(),
                (unsigned long long)b.count.hit, (unsigned long long)b.count.total, b.at_least ? ">=" : "<=", b.limit,
                ok ? "met" : "MISSED");
  }
  std::printf("%d of 4 bars met\n", 4 - missed);
  return missed ? 1 : 0;
}
