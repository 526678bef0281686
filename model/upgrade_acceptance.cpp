// Acceptance bars of the upgraded image on a mixed sample with vertex segments, beside the shipping image
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <vector>

#include "ghost.hpp"
#include "upgrade.hpp"

using namespace trkfit;

namespace {

struct Count {
  uint64_t hit = 0, total = 0;
  double percent() const { return total ? 100.0 * double(hit) / double(total) : 0.0; }
};

struct Figures {
  Count noise, ambiguity, good, ghosts, tracks;
  uint64_t flagged = 0;
  uint64_t flag_counts[3] = {};  // chi2, few hits, pivot
};

bool uses(const Result& r, const Hit& h) { return r.is_track() && (r.layers >> h.layer & 1) && r.ids[h.layer] == h.id; }

unsigned owned_hits(const Result& r, const TrueTrack& t) {
  unsigned n = 0;
  for (int l = 0; l < kLayers; ++l)
    if ((r.layers >> l & 1) && t.hits[l].present && t.hits[l].id == r.ids[l]) ++n;
  return n;
}

// The four bars' counts for one event, counted as in the shipping acceptance program
void tally(const Event& e, const std::vector<Result>& results, unsigned share_frac, Figures& fig) {
  const GhostOutcome g = resolve_ghosts(results, share_frac);
  std::vector<bool> kept(results.size(), false);
  std::vector<bool> found(e.tracks.size(), false), has_primary(e.tracks.size(), false);
  for (const Result& k : g.kept) {
    for (size_t i = 0; i < results.size(); ++i)
      if (results[i].candidate() == k.candidate()) kept[i] = true;
    for (size_t t = 0; t < e.tracks.size(); ++t)
      if (3 * owned_hits(k, e.tracks[t]) >= 2 * k.hits()) found[t] = true;
  }

  size_t n = 0;
  for (unsigned l = 0; l < unsigned(kLinks); ++l)
    for (size_t c = 0; c < e.candidates[l].size(); ++c, ++n) {
      const Candidate& cand = e.candidates[l][c];
      const CandidateTruth& truth = e.truth[l][c];
      const Result& r = results[n];
      if (!r.is_track()) {
        ++fig.flagged;
        for (int f = 0; f < 3; ++f) fig.flag_counts[f] += r.flags() >> f & 1;
      }
      if (truth.origin != Origin::kPrimary) {
        fig.ghosts.total++;
        fig.ghosts.hit += !kept[n];
        continue;
      }
      has_primary[size_t(truth.track)] = true;
      for (size_t h = 0; h < cand.hits.size(); ++h) {
        const bool used = uses(r, cand.hits[h]);
        Count& kind = truth.kinds[h] == HitKind::kGood ? fig.good
                      : truth.kinds[h] == HitKind::kNoise ? fig.noise
                                                          : fig.ambiguity;
        kind.total++;
        kind.hit += !used;
      }
    }

  for (size_t t = 0; t < e.tracks.size(); ++t)
    if (has_primary[t]) {
      fig.tracks.total++;
      fig.tracks.hit += !found[t];
    }
}

void usage() {
  std::fprintf(stderr,
               "usage: upgrade_acceptance [--candidates N] [--seed S] [--share-frac F] [--chi2-cut C] "
               "[--pivot-floor P]\n");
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
    std::fprintf(stderr, "upgrade_acceptance: the sample must hold at least 100000 candidates\n");
    return 2;
  }

  UpgradeGenerator gen(seed, Mode::kMixed);
  Figures shipped, upgraded;
  uint64_t candidates = 0, events = 0;
  Count segments_true_dropped, segments_wrong_kept;
  uint64_t segments_none = 0, qop_saturated = 0, qop_tracks = 0;
  double qop_residual_sum = 0, qop_residual_square = 0;

  while (candidates < want) {
    const UpgradeEvent u = gen.next();
    const Event& e = u.event;
    ++events;

    std::vector<Result> before, after;
    for (unsigned l = 0; l < unsigned(kLinks); ++l)
      for (size_t c = 0; c < e.candidates[l].size(); ++c) {
        const Candidate& cand = e.candidates[l][c];
        before.push_back(fit_result(cand, settings));
        after.push_back(upgrade_result(cand, settings));
        ++candidates;

        // segment outcome and q/p against the truth, primaries fitted as tracks
        const CandidateTruth& truth = e.truth[l][c];
        if (truth.origin != Origin::kPrimary) continue;
        const SegmentKind kind = u.segments[l][c];
        const word_t entry = upgrade_field_entry(region_index(cand.seed.tx, cand.seed.ty));
        const UpgradeFit f = fit_upgrade(dispatch_words(cand), entry, settings.chi2_cut, settings.pivot_floor);
        if (kind == SegmentKind::kNone) ++segments_none;
        if (!f.fitted) continue;
        if (kind == SegmentKind::kTrue) {
          segments_true_dropped.total++;
          segments_true_dropped.hit += f.segment_dropped;
        } else if (kind == SegmentKind::kWrong) {
          segments_wrong_kept.total++;
          segments_wrong_kept.hit += f.segment_kept;
        }
        const Track& t = e.tracks[size_t(truth.track)].track;
        const unsigned true_region = region_index(int32_t(std::llround(t.b * 64.0)), int32_t(std::llround(t.ty * 64.0)));
        const double qop_true = qop_coefficient(true_region) * t.c * 64.0;
        const int rail = 1 << (kQopFieldBits - 1);
        if (f.qop >= rail - 1 || f.qop <= -rail) {
          ++qop_saturated;
        } else {
          const double residual = f.qop / kQopUnitPerGev - qop_true;
          qop_residual_sum += residual;
          qop_residual_square += residual * residual;
          ++qop_tracks;
        }
      }
    tally(e, before, settings.share_frac, shipped);
    tally(e, after, settings.share_frac, upgraded);
  }

  std::printf("sample: mixed, seed %llu, %llu events, %llu candidates\n", (unsigned long long)seed,
              (unsigned long long)events, (unsigned long long)candidates);
  std::printf("settings: chi2_cut %u, pivot_floor %u, share_frac %u\n", settings.chi2_cut, settings.pivot_floor,
              settings.share_frac);
  std::printf("segments: %.2f%% missing, %.2f%% wrong, sigma %.2f mm (primaries without a segment: %llu)\n",
              100.0 * kSegmentMissing, 100.0 * kSegmentWrong, kSegmentSigmaMm, (unsigned long long)segments_none);
  std::printf("true segments dropped by the fit: %.3f%% of %llu fitted primaries\n", segments_true_dropped.percent(),
              (unsigned long long)segments_true_dropped.total);
  std::printf("wrong segments kept by the fit: %.3f%% of %llu fitted primaries\n", segments_wrong_kept.percent(),
              (unsigned long long)segments_wrong_kept.total);
  const double mean = qop_tracks ? qop_residual_sum / double(qop_tracks) : NAN;
  const double spread = qop_tracks ? std::sqrt(qop_residual_square / double(qop_tracks) - mean * mean) : NAN;
  std::printf("q/p field against the truth on fitted primaries: mean %.2e, rms %.2e c/GeV over %llu, %llu saturated\n",
              mean, spread, (unsigned long long)qop_tracks, (unsigned long long)qop_saturated);

  std::printf("\n%-28s %12s %12s\n", "", "shipping", "upgraded");
  std::printf("%-28s %12llu %12llu\n", "flagged candidates", (unsigned long long)shipped.flagged,
              (unsigned long long)upgraded.flagged);
  const char* const flag_names[3] = {"  chi2", "  few hits", "  pivot"};
  for (int f = 0; f < 3; ++f)
    std::printf("%-28s %12llu %12llu\n", flag_names[f], (unsigned long long)shipped.flag_counts[f],
                (unsigned long long)upgraded.flag_counts[f]);
  std::printf("%-28s %11.3f%% %11.3f%%\n", "extra stereo hits removed", shipped.ambiguity.percent(),
              upgraded.ambiguity.percent());

  struct Bar {
    const char* name;
    const Count Figures::*count;
    bool at_least;
    double limit;
  };
  const Bar bars[] = {
      {"injected noise hits removed", &Figures::noise, true, 95.0},
      {"good hits lost", &Figures::good, false, 2.0},
      {"ghosts removed", &Figures::ghosts, true, 90.0},
      {"true tracks lost", &Figures::tracks, false, 1.0},
  };
  int missed = 0;
  for (const Bar& b : bars) {
    const Count& before = shipped.*b.count;
    const Count& after = upgraded.*b.count;
    const bool ok = after.total > 0 && (b.at_least ? after.percent() >= b.limit : after.percent() <= b.limit);
    missed += !ok;
    std::printf("%-28s %11.3f%% %11.3f%%  (%llu of %llu)  bar %s %.0f%%  %s\n", b.name, before.percent(),
                after.percent(), (unsigned long long)after.hit, (unsigned long long)after.total,
                b.at_least ? ">=" : "<=", b.limit, ok ? "met" : "MISSED");
  }
  std::printf("%d of 4 bars met by the upgraded image\n", 4 - missed);
  return missed ? 1 : 0;
}
