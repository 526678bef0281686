// Unit tests: event generator rates, link words and frames
#include <cmath>

#include "check.hpp"
#include "frames.hpp"
#include "gen.hpp"

using namespace trkfit;

namespace {

bool near(double measured, double expected, double tolerance) { return std::fabs(measured - expected) <= tolerance; }

void determinism() {
  Generator a(99, Mode::kMixed), b(99, Mode::kMixed);
  bool same = true;
  for (int i = 0; i < 20; ++i) {
    Event x = a.next(), y = b.next();
    for (unsigned l = 0; l < unsigned(kLinks); ++l) same &= x.link_words(l) == y.link_words(l);
  }
  CHECK(same);
}

void link_words() {
  Generator g(5, Mode::kMixed, 0xFFFE);
  bool ok = true;
  unsigned expected_number = 0xFFFE;
  for (int i = 0; i < 50; ++i) {
    Event e = g.next();
    ok &= e.number == expected_number;
    expected_number = (expected_number + 1) & 0xFFFF;
    for (unsigned l = 0; l < unsigned(kLinks); ++l) {
      std::vector<word_t> w = e.link_words(l);
      word_t last = w.back();
      ok &= bits(last, 35, 34) == kKindEoe && bits(last, 15, 0) == e.number;
      ok &= bits(last, 27, 18) == e.candidates[l].size();
      for (size_t c = 0; c < e.candidates[l].size(); ++c) {
        const Candidate& cand = e.candidates[l][c];
        ok &= cand.index == c && cand.link == l && cand.event == e.number;
        ok &= cand.hits.size() <= unsigned(kMaxHits);
        for (const Hit& h : cand.hits) ok &= h.id == hit_channel(h.pos) && h.layer < unsigned(kLayers);
        ok &= bits(cand.words()[0], 17, 16) == 0;
      }
    }
  }
  CHECK(ok);
  CHECK(expected_number == 0x0030);
}

void clean_mode() {
  Generator g(1, Mode::kClean);
  bool ok = true;
  unsigned candidates = 0;
  for (int i = 0; i < 30; ++i) {
    Event e = g.next();
    for (unsigned l = 0; l < unsigned(kLinks); ++l)
      for (size_t c = 0; c < e.candidates[l].size(); ++c) {
        ++candidates;
        ok &= e.candidates[l][c].hits.size() == 12 && e.truth[l][c].origin == Origin::kPrimary;
        for (HitKind k : e.truth[l][c].kinds) ok &= k == HitKind::kGood;
      }
  }
  CHECK(ok && candidates > 30);
}

void mixed_rates() {
  Generator g(2024, Mode::kMixed);
  double tracks = 0, clones = 0, halves = 0, layers = 0, noise = 0, stereo = 0, ambiguity = 0, hits = 0;
  unsigned max_tracks = 0, empty = 0, events = 2000;
  for (unsigned i = 0; i < events; ++i) {
    Event e = g.next();
    tracks += double(e.tracks.size());
    max_tracks = std::max(max_tracks, unsigned(e.tracks.size()));
    empty += e.tracks.empty();
    for (unsigned l = 0; l < unsigned(kLinks); ++l)
      for (size_t c = 0; c < e.candidates[l].size(); ++c) {
        const CandidateTruth& t = e.truth[l][c];
        clones += t.origin == Origin::kClone;
        halves += t.origin == Origin::kHalf;
        if (t.origin != Origin::kPrimary) continue;
        layers += kLayers;
        stereo += 6;
        for (size_t h = 0; h < t.kinds.size(); ++h) {
          hits += 1;
          noise += t.kinds[h] == HitKind::kNoise;
          ambiguity += t.kinds[h] == HitKind::kAmbiguity;
        }
      }
  }
  std::printf("mixed: %.0f tracks, clones %.4f, halves %.4f, noise %.4f, ambiguity %.4f per stereo layer\n", tracks,
              clones / tracks, halves / tracks, noise / layers, ambiguity / stereo);
  CHECK(near(clones / tracks, kCloneRate, 0.01));
  CHECK(near(halves / tracks, kHalfGhostRate, 0.01));
  CHECK(near(noise / layers, kNoiseRate, 0.003));
  CHECK(near(ambiguity / stereo, kAmbiguityRate, 0.015));
  CHECK(max_tracks > 100 && max_tracks <= 200);
  CHECK(empty > 50 && empty < 160);
}

void large_events() {
  Generator g(8, Mode::kLarge);
  unsigned largest = 0;
  bool capped = true;
  for (int i = 0; i < 40; ++i) {
    Event e = g.next();
    for (unsigned l = 0; l < unsigned(kLinks); ++l) {
      largest = std::max(largest, unsigned(e.candidates[l].size()));
      capped &= e.candidates[l].size() <= kMaxLinkCandidates;
    }
  }
  CHECK(capped);
  CHECK(largest == kMaxLinkCandidates);
}

// Link words through the source, 8b/10b and the frame parser come back unchanged
void through_frames() {
  Generator g(3, Mode::kShortFrames);
  for (unsigned max_words : {16u, 200u}) {
    LinkSource source(1, max_words);
    std::vector<word_t> sent;
    for (int i = 0; i < 20; ++i) {
      Event e = g.next();
      for (const Candidate& c : e.candidates[1]) {
        source.push_group(c.words());
        std::vector<word_t> w = c.words();
        sent.insert(sent.end(), w.begin(), w.end());
      }
      source.push_group({eoe_word(e.number, unsigned(e.candidates[1].size()))});
      sent.push_back(eoe_word(e.number, unsigned(e.candidates[1].size())));
    }
    LaneEncoder enc;
    LaneDecoder dec;
    FrameParser parser;
    Frame f;
    std::vector<word_t> received;
    for (int t = 0; t < 200000 && received.size() < sent.size(); ++t)
      if (parser.push(dec.decode(enc.encode(source.next(false))), f))
        received.insert(received.end(), f.words.begin(), f.words.end());
    CHECK(received == sent);
    CHECK(parser.crc_errors == 0 && parser.format_errors == 0);
  }
}

}  // namespace

int main() {
  determinism();
  link_words();
  clean_mode();
  mixed_rates();
  large_events();
  through_frames();
  return check::summary();
}
