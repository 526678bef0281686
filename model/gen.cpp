// Event generator and the reference results of its candidates
#include "gen.hpp"

#include <algorithm>
#include <cmath>

namespace trkfit {

namespace {

int32_t clamp18(int64_t v) { return int32_t(std::min<int64_t>(131071, std::max<int64_t>(-131072, v))); }

int32_t to_lsb(double mm) { return clamp18(std::llround(mm * 64.0)); }

}  // namespace

Rates rates_for(Mode mode) {
  Rates r{kInefficiency, kNoiseRate, kAmbiguityRate, kCloneRate, kHalfGhostRate, 1, 200, 0.05};
  switch (mode) {
    case Mode::kClean:
      r = Rates{0, 0, 0, 0, 0, 1, 40, 0};
      break;
    case Mode::kMixed:
      break;
    case Mode::kShortFrames:
      r.min_tracks = 1;
      r.max_tracks = 8;
      r.empty_events = 0.10;
      break;
    case Mode::kLarge:
      r.min_tracks = 200;
      r.max_tracks = 4000;
      r.empty_events = 0;
      break;
  }
  return r;
}

unsigned Event::candidate_count() const {
  unsigned n = 0;
  for (const auto& l : candidates) n += unsigned(l.size());
  return n;
}

std::vector<word_t> Event::link_words(unsigned link) const {
  std::vector<word_t> words;
  for (const Candidate& c : candidates[link]) {
    std::vector<word_t> w = c.words();
    words.insert(words.end(), w.begin(), w.end());
  }
  words.push_back(eoe_word(number, unsigned(candidates[link].size())));
  return words;
}

Generator::Generator(uint64_t seed, Mode mode, unsigned first_event)
    : mode_(mode), rates_(rates_for(mode)), rng_(seed), event_(first_event & 0xFFFF) {}

int32_t Generator::measure(double mm) { return to_lsb(mm); }

unsigned Generator::channel(int32_t pos) const { return hit_channel(pos); }

// Each link's track finder covers a quarter of the x range at the reference plane
unsigned Generator::link_of(const Track& t) const {
  int band = int(std::floor((t.a + kRangeA) / (2 * kRangeA / kLinks)));
  return unsigned(std::min(kLinks - 1, std::max(0, band)));
}

TrueTrack Generator::make_track() {
  std::uniform_real_distribution<double> unit(-1.0, 1.0);
  std::uniform_real_distribution<double> flat(0.0, 1.0);
  std::normal_distribution<double> smear(0.0, kSmearMm);

  TrueTrack t;
  t.track.a = kRangeA * unit(rng_);
  t.track.b = kRangeB * unit(rng_);
  t.track.c = kRangeC * unit(rng_);
  t.track.y0 = kRangeY0 * unit(rng_);
  t.track.ty = kRangeTy * unit(rng_);

  // Truth uses the table value of its own region, so the model has no field error
  unsigned region = region_index(to_lsb(t.track.b), to_lsb(t.track.ty));
  t.track.k = entry_k(field_entry(region)) / 65536.0;

  for (int l = 0; l < kLayers; ++l) {
    TrueHit& h = t.hits[l];
    h.present = flat(rng_) >= rates_.inefficiency;
    h.pos = measure(track_measure(t.track, l) + smear(rng_));
    h.id = channel(h.pos);
  }
  return t;
}

Seed Generator::make_seed(const Track& t) {
  std::normal_distribution<double> unit(0.0, 1.0);
  Seed s;
  s.x0 = to_lsb(t.a + kSeedSigmaX0 * unit(rng_));
  s.tx = to_lsb(t.b + kSeedSigmaTx * unit(rng_));
  s.c = to_lsb(t.c + kSeedSigmaC * unit(rng_));
  s.y0 = to_lsb(t.y0 + kSeedSigmaY0 * unit(rng_));
  s.ty = to_lsb(t.ty + kSeedSigmaTy * unit(rng_));
  return s;
}

Candidate Generator::primary(const TrueTrack& t, CandidateTruth& truth, int number) {
  std::uniform_real_distribution<double> flat(0.0, 1.0);
  std::uniform_real_distribution<double> unit(-1.0, 1.0);
  Candidate c;
  c.seed = make_seed(t.track);
  truth = CandidateTruth();
  truth.origin = Origin::kPrimary;
  truth.track = number;

  auto add = [&](unsigned layer, int32_t pos, HitKind kind, int owner) {
    c.hits.push_back(Hit{layer, channel(pos), pos});
    truth.kinds.push_back(kind);
    truth.owners.push_back(owner);
  };

  // A noise hit or an extra stereo hit never sits in the true hit's channel
  auto away = [&](int layer, double window) {
    int32_t pos;
    do {
      pos = measure(t.hits[layer].pos / 64.0 + window * unit(rng_));
    } while (channel(pos) == t.hits[layer].id);
    return pos;
  };

  for (int l = 0; l < kLayers; ++l) {
    size_t first = c.hits.size();
    if (flat(rng_) < rates_.noise) {
      add(unsigned(l), away(l, kNoiseWindowMm), HitKind::kNoise, -1);
    } else if (t.hits[l].present) {
      add(unsigned(l), t.hits[l].pos, HitKind::kGood, number);
    }
    if (layer_stereo(l) != 0 && flat(rng_) < rates_.ambiguity) {
      int32_t pos = away(l, kAmbiguityWindowMm);
      bool clash = false;
      for (size_t i = first; i < c.hits.size(); ++i) clash |= c.hits[i].id == channel(pos);
      if (!clash) add(unsigned(l), pos, HitKind::kAmbiguity, -1);
    }
    if (c.hits.size() - first == 2 && (rng_() & 1)) {
      std::swap(c.hits[first], c.hits[first + 1]);
      std::swap(truth.kinds[first], truth.kinds[first + 1]);
      std::swap(truth.owners[first], truth.owners[first + 1]);
    }
  }

  // Above twelve hit words the finder gives up x-layer hits, the last x layer first
  static const int kDropOrder[] = {11, 8, 7, 4, 3, 0};
  for (int layer : kDropOrder) {
    if (c.hits.size() <= unsigned(kMaxHits)) break;
    for (size_t i = 0; i < c.hits.size(); ++i)
      if (c.hits[i].layer == unsigned(layer)) {
        c.hits.erase(c.hits.begin() + long(i));
        truth.kinds.erase(truth.kinds.begin() + long(i));
        truth.owners.erase(truth.owners.begin() + long(i));
        break;
      }
  }
  return c;
}

Event Generator::next() {
  std::uniform_real_distribution<double> flat(0.0, 1.0);
  Event ev;
  ev.number = event_;
  event_ = (event_ + 1) & 0xFFFF;

  unsigned n = 0;
  if (flat(rng_) >= rates_.empty_events) {
    double lo = std::log(double(rates_.min_tracks)), hi = std::log(double(rates_.max_tracks) + 1.0);
    n = unsigned(std::exp(lo + (hi - lo) * flat(rng_)));
    n = std::min(std::max(n, rates_.min_tracks), rates_.max_tracks);
  }

  // Primaries and ghosts, per link
  struct Pending {
    Candidate c;
    CandidateTruth t;
  };
  std::array<std::vector<Pending>, kLinks> pending;
  for (unsigned i = 0; i < n; ++i) ev.tracks.push_back(make_track());
  for (unsigned i = 0; i < n; ++i) {
    const TrueTrack& t = ev.tracks[i];
    unsigned link = link_of(t.track);
    Pending p;
    p.c = primary(t, p.t, int(i));
    pending[link].push_back(p);

    if (flat(rng_) < rates_.clone) {
      Pending clone;
      clone.c.seed = make_seed(t.track);
      clone.t.origin = Origin::kClone;
      clone.t.track = int(i);
      std::vector<unsigned> layers;
      for (const Hit& h : p.c.hits)
        if (layers.empty() || layers.back() != h.layer) layers.push_back(h.layer);
      std::shuffle(layers.begin(), layers.end(), rng_);
      unsigned keep = kCloneMinHits + unsigned(rng_() % (kCloneMaxHits - kCloneMinHits + 1));
      layers.resize(std::min<size_t>(keep, layers.size()));
      for (size_t h = 0; h < p.c.hits.size(); ++h)
        if (std::find(layers.begin(), layers.end(), p.c.hits[h].layer) != layers.end()) {
          clone.c.hits.push_back(p.c.hits[h]);
          clone.t.kinds.push_back(p.t.kinds[h]);
          clone.t.owners.push_back(p.t.owners[h]);
        }
      pending[link].push_back(clone);
    }

    if (n > 1 && flat(rng_) < rates_.half) {
      unsigned other = unsigned(rng_() % (n - 1));
      if (other >= i) ++other;
      const TrueTrack& u = ev.tracks[other];
      Track mean = t.track;
      mean.a = (t.track.a + u.track.a) / 2;
      mean.b = (t.track.b + u.track.b) / 2;
      mean.c = (t.track.c + u.track.c) / 2;
      mean.y0 = (t.track.y0 + u.track.y0) / 2;
      mean.ty = (t.track.ty + u.track.ty) / 2;
      Pending half;
      half.c.seed = make_seed(mean);
      half.t.origin = Origin::kHalf;
      half.t.track = int(i);
      half.t.track2 = int(other);
      for (int l = 0; l < kLayers; ++l) {
        const TrueTrack& from = l < kLayers / 2 ? t : u;
        if (!from.hits[l].present) continue;
        half.c.hits.push_back(Hit{unsigned(l), from.hits[l].id, from.hits[l].pos});
        half.t.kinds.push_back(HitKind::kGood);
        half.t.owners.push_back(l < kLayers / 2 ? int(i) : int(other));
      }
      pending[link].push_back(half);
    }
  }

  // Sending order is shuffled so that ghosts do not always follow their parents
  for (unsigned link = 0; link < unsigned(kLinks); ++link) {
    std::shuffle(pending[link].begin(), pending[link].end(), rng_);
    if (pending[link].size() > kMaxLinkCandidates) pending[link].resize(kMaxLinkCandidates);
    for (Pending& p : pending[link]) {
      p.c.event = ev.number;
      p.c.link = link;
      p.c.index = unsigned(ev.candidates[link].size());
      p.c.n_seeds = 3;
      ev.candidates[link].push_back(p.c);
      ev.truth[link].push_back(p.t);
    }
  }
  return ev;
}

CandidateWords dispatch_words(const Candidate& c) {
  CandidateWords w{};
  std::vector<word_t> link = c.words();
  w[0] = c.header();
  for (unsigned i = 0; i < c.n_seeds; ++i) w[1 + i] = link[1 + i];
  for (size_t h = 0; h < c.hits.size() && h < size_t(kMaxHits); ++h) w[4 + h] = c.hits[h].word();
  return w;
}

Result fit_result(const Candidate& c, const FitSettings& s) {
  word_t entry = field_entry(region_index(c.seed.tx, c.seed.ty));
  FixedFit f = fit_fixed(dispatch_words(c), entry, s.chi2_cut, s.pivot_floor);
  Result r;
  r.record = f.record;
  r.ids = f.ids;
  r.layers = f.layers_kept;
  return r;
}

}  // namespace trkfit
