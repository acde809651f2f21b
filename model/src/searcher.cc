// Searcher snapshots, presums, correlation, cells and the threshold test
#include "searcher.h"

#include <algorithm>
#include <cmath>

#include "lanes.h"
#include "workers.h"

namespace adm {

uint32_t search_k_band(int band) {
  static const uint32_t k[NUM_BANDS] = {21789, 10703, 27962, 13761};
  return k[band & 3];
}

uint32_t search_spacing(uint32_t code_len) {
  uint32_t n2 = 2 * code_len;
  uint32_t groups = (n2 + 19) / 20;
  return 20480 + std::max<uint32_t>(40960, groups * (n2 + 32));
}

std::vector<int8_t> search_replica(const CodeDesc& code, uint32_t code_len) {
  CodeDesc d = code;
  d.epoch_chips = 0;
  CodeGenerator gen;
  gen.reset(d);
  std::vector<int8_t> r(2 * code_len);
  for (uint32_t m = 0; m < code_len; m++) {
    r[2 * m] = r[2 * m + 1] = int8_t(gen.value());
    gen.advance();
  }
  return r;
}

void search_presums(const uint8_t* codes, uint32_t word, uint32_t code_freq, uint32_t n2,
                    int16_t* pre_i, int16_t* pre_q) {
  const CarrierTable& table = carrier_table();

  // wipe-off and half-chip sums
  std::vector<int32_t> sum_i(n2, 0), sum_q(n2, 0);
  uint32_t phi = 0;
  for (uint32_t n = 0; n < SNAPSHOT_SAMPLES; n++, phi += word) {
    uint64_t h = (uint64_t(n) * code_freq) >> 32;
    if (h >= n2)
      break;
    int c = codes[n] & 0xf;
    int x = 2 * (c >= 8 ? c - 16 : c) + 1;
    int i = phi >> 23;
    sum_i[h] += x * table.cos_entry[i];
    sum_q[h] += x * table.sin_entry[i];
  }

  // 9-bit presums
  for (uint32_t h = 0; h < n2; h++) {
    pre_i[h] = int16_t(std::min(255, std::max(-256, sum_i[h] >> 6)));
    pre_q[h] = int16_t(std::min(255, std::max(-256, sum_q[h] >> 6)));
  }
}

namespace {

void transform(std::vector<double>& re, std::vector<double>& im,
               const std::vector<double>& twiddle_re, const std::vector<double>& twiddle_im,
               bool inverse) {
  const size_t n = re.size();
  for (size_t i = 1, j = 0; i < n; i++) {
    size_t bit = n >> 1;
    for (; j & bit; bit >>= 1)
      j ^= bit;
    j ^= bit;
    if (i < j) {
      std::swap(re[i], re[j]);
      std::swap(im[i], im[j]);
    }
  }
  for (size_t len = 2; len <= n; len <<= 1) {
    size_t step = n / len;
    for (size_t start = 0; start < n; start += len) {
      for (size_t k = 0; k < len / 2; k++) {
        double wr = twiddle_re[k * step];
        double wi = inverse ? -twiddle_im[k * step] : twiddle_im[k * step];
        size_t a = start + k, b = a + len / 2;
        double xr = re[b] * wr - im[b] * wi;
        double xi = re[b] * wi + im[b] * wr;
        re[b] = re[a] - xr;
        im[b] = im[a] - xi;
        re[a] += xr;
        im[a] += xi;
      }
    }
  }
}

}  // namespace

SearchCorrelator::SearchCorrelator(const std::vector<int8_t>& r) : replica(r) {
  n2 = uint32_t(r.size());
  size = 1;
  while (size < 2 * n2)
    size <<= 1;
  const double pi = 3.14159265358979323846;
  twiddle_re.resize(size / 2);
  twiddle_im.resize(size / 2);
  for (uint32_t k = 0; k < size / 2; k++) {
    twiddle_re[k] = std::cos(2 * pi * k / size);
    twiddle_im[k] = -std::sin(2 * pi * k / size);
  }
  doubled_re.assign(size, 0.0);
  doubled_im.assign(size, 0.0);
  for (uint32_t j = 0; j < 2 * n2; j++)
    doubled_re[j] = r[j % n2];
  transform(doubled_re, doubled_im, twiddle_re, twiddle_im, false);
}

void SearchCorrelator::direct(const int16_t* pre_i, const int16_t* pre_q, int32_t* r_i,
                              int32_t* r_q) const {
  std::vector<int16_t> twice(2 * n2);
  for (uint32_t h = 0; h < 2 * n2; h++)
    twice[h] = replica[h % n2];
  for (uint32_t k = 0; k < n2; k++) {
    const int16_t* r = twice.data() + n2 - k;
    int32_t ri = 0, rq = 0;
    for (uint32_t h = 0; h < n2; h++) {
      ri += pre_i[h] * r[h];
      rq += pre_q[h] * r[h];
    }
    r_i[k] = ri;
    r_q[k] = rq;
  }
}

// R[k] is the correlation of the presums with the doubled replica at lag
// 2N - k, which needs no wrap in a transform of at least 4N points.
void SearchCorrelator::fast(const int16_t* pre_i, const int16_t* pre_q, int32_t* r_i,
                            int32_t* r_q) const {
  std::vector<double> re(size, 0.0), im(size, 0.0);
  for (uint32_t h = 0; h < n2; h++) {
    re[h] = pre_i[h];
    im[h] = pre_q[h];
  }
  transform(re, im, twiddle_re, twiddle_im, false);
  std::vector<double> product_re(size), product_im(size);
  for (uint32_t k = 0; k < size; k++) {
    uint32_t m = (size - k) & (size - 1);
    product_re[k] = re[m] * doubled_re[k] - im[m] * doubled_im[k];
    product_im[k] = re[m] * doubled_im[k] + im[m] * doubled_re[k];
  }
  transform(product_re, product_im, twiddle_re, twiddle_im, true);
  for (uint32_t k = 0; k < n2; k++) {
    double vi = product_re[n2 - k] / size, vq = product_im[n2 - k] / size;
    double ri = std::nearbyint(vi), rq = std::nearbyint(vq);
    if (std::fabs(vi - ri) > 0.25 || std::fabs(vq - rq) > 0.25) {
      direct(pre_i, pre_q, r_i, r_q);
      return;
    }
    r_i[k] = int32_t(ri);
    r_q[k] = int32_t(rq);
  }
}

void search_metric(const uint8_t* codes, uint32_t word, uint32_t code_freq,
                   const SearchCorrelator& correlator, uint32_t* metric) {
  const uint32_t n2 = correlator.n2;
  std::vector<int16_t> pre_i(n2), pre_q(n2);
  search_presums(codes, word, code_freq, n2, pre_i.data(), pre_q.data());
  std::vector<int32_t> r_i(n2), r_q(n2);
  correlator.fast(pre_i.data(), pre_q.data(), r_i.data(), r_q.data());
  for (uint32_t k = 0; k < n2; k++) {
    int32_t si = r_i[k] >> 8, sq = r_q[k] >> 8;
    metric[k] = uint32_t(si * si + sq * sq);
  }
}

Searcher::Searcher(int index, Workers* workers) : index_(index), workers_(workers) {}

uint32_t Searcher::bin_offset(uint32_t q) const { return (job_.bin_step >> 1) + q * job_.bin_step; }

void Searcher::start(const SearchJob& job, uint64_t first_tag) {
  job_ = job;
  if (job_.code_len < 10)
    job_.code_len = 10;
  if (job_.code_len > 1023)
    job_.code_len = 1023;
  if (job_.bin_pairs == 0)
    job_.bin_pairs = 1;
  if (job_.dwells == 0 || !job_.weak)
    job_.dwells = 1;
  n2_ = 2 * job_.code_len;
  spacing_ = search_spacing(job_.code_len);
  correlator_.reset(new SearchCorrelator(search_replica(job_.code, job_.code_len)));
  first_tag_ = first_tag;
  snapshot_tag_ = first_tag;
  snapshot_fill_ = 0;
  snapshot_.assign(SNAPSHOT_SAMPLES, 0);
  pair_ = dwell_ = 0;
  for (int b = 0; b < 2; b++) {
    cells_[b].assign(n2_, 0);
    final_[b].assign(n2_, 0);
    order_[b].assign(n2_, 0);
  }
  have_best_ = false;
  busy_ = true;
  done_ = false;
}

void Searcher::feed(const uint16_t* words, uint64_t first_tag, int count) {
  uint64_t end = first_tag + uint64_t(count);
  while (busy_ && !done_) {
    uint64_t want = snapshot_tag_ + snapshot_fill_;
    if (want < first_tag || want >= end)
      return;
    uint64_t stop = std::min<uint64_t>(end, snapshot_tag_ + SNAPSHOT_SAMPLES);
    int shift = 4 * job_.band;
    for (uint64_t t = want; t < stop; t++)
      snapshot_[snapshot_fill_++] = uint8_t(words[t - first_tag] >> shift & 0xf);
    if (snapshot_fill_ == SNAPSHOT_SAMPLES)
      snapshot_complete();
  }
}

void Searcher::snapshot_complete() {
  const uint32_t saturate = (1u << 18) - 1;
  uint64_t snapshot = snapshot_tag_;
  snapshot_fill_ = 0;

  // strong mode: every pair from the one snapshot
  if (!job_.weak) {
    std::vector<std::vector<uint32_t>> metrics(2 * job_.bin_pairs, std::vector<uint32_t>(n2_));
    auto one = [&](int j) {
      uint32_t q = uint32_t(j) / 2;
      uint32_t word = (j & 1) ? job_.carrier_centre - bin_offset(q) : job_.carrier_centre + bin_offset(q);
      search_metric(snapshot_.data(), word, job_.code_freq, *correlator_, metrics[j].data());
    };
    if (workers_)
      workers_->parallel_for(int(metrics.size()), one);
    else
      for (int j = 0; j < int(metrics.size()); j++)
        one(j);
    for (uint32_t q = 0; q < job_.bin_pairs; q++) {
      for (int b = 0; b < 2; b++) {
        final_[b] = metrics[2 * q + b];
        for (uint32_t k = 0; k < n2_; k++)
          order_[b][k] = k;
      }
      finish_pair(q);
    }
    result_ = best_;
    uint64_t n = result_.noise;
    result_.found = n != 0 && (uint64_t(result_.peak) << 16) > uint64_t(job_.threshold) * n;
    result_.ready_tag = first_tag_ + 40960 + uint64_t(job_.bin_pairs) * spacing_;
    done_ = true;
    return;
  }

  // weak mode: one dwell of the current pair
  uint32_t q = pair_, d = dwell_;
  uint64_t pair_tag = first_tag_ + uint64_t(q) * job_.dwells * spacing_;
  uint32_t offset = bin_offset(q);
  uint32_t e = uint32_t((uint64_t(offset) * search_k_band(job_.band)) >> 24);
  std::vector<uint32_t> metric[2] = {std::vector<uint32_t>(n2_), std::vector<uint32_t>(n2_)};
  uint32_t advance[2];
  auto one = [&](int b) {
    uint32_t word = b ? job_.carrier_centre - offset : job_.carrier_centre + offset;
    uint32_t g = b ? job_.code_freq - e : job_.code_freq + e;
    unsigned __int128 phase = (unsigned __int128)(snapshot - pair_tag) * g + (uint64_t(1) << 31);
    advance[b] = uint32_t(uint64_t(phase >> 32) % n2_);
    search_metric(snapshot_.data(), word, job_.code_freq, *correlator_, metric[b].data());
  };
  if (workers_)
    workers_->parallel_for(2, one);
  else {
    one(0);
    one(1);
  }
  bool last = d + 1 == job_.dwells;
  for (int b = 0; b < 2; b++) {
    for (uint32_t k = 0; k < n2_; k++) {
      uint32_t cell = (k + advance[b]) % n2_;
      uint32_t m = metric[b][k];
      uint32_t a = d == 0 ? 0 : cells_[b][cell];
      if (last) {
        final_[b][cell] = a + m;
        order_[b][k] = cell;
      } else {
        cells_[b][cell] = std::min<uint32_t>(a + m, saturate);
      }
    }
  }

  if (!last) {
    dwell_++;
  } else {
    finish_pair(q);
    uint64_t n = pair_last_.noise;
    bool found = n != 0 && (uint64_t(pair_last_.peak) << 16) > uint64_t(job_.threshold) * n;
    if (found || q + 1 == job_.bin_pairs) {
      result_ = found ? pair_last_ : best_;
      result_.found = found;
      result_.ready_tag = snapshot + spacing_ + 40960;
      done_ = true;
      return;
    }
    pair_++;
    dwell_ = 0;
  }
  snapshot_tag_ = first_tag_ + (uint64_t(pair_) * job_.dwells + dwell_) * spacing_;
}

void Searcher::finish_pair(uint32_t q) {
  SearchResult r;
  r.channel = job_.channel;
  r.searcher = index_;
  r.tag = job_.weak ? first_tag_ + uint64_t(q) * job_.dwells * spacing_ : first_tag_;
  uint64_t total = 0;
  bool have = false;
  for (int b = 0; b < 2; b++) {
    for (uint32_t k = 0; k < n2_; k++) {
      uint32_t cell = order_[b][k];
      uint32_t v = final_[b][cell];
      total += v;
      if (!have || v > r.peak) {
        have = true;
        r.peak = v;
        r.code_phase = cell;
        r.carrier = b ? job_.carrier_centre - bin_offset(q) : job_.carrier_centre + bin_offset(q);
        r.bin = b ? -int(q + 1) : int(q);
      }
    }
  }
  int l = 0;
  while ((1u << l) < 2 * n2_)
    l++;
  r.noise = uint32_t(total >> l);
  pair_last_ = r;
  if (!have_best_ || r.peak > best_.peak) {
    best_ = r;
    have_best_ = true;
  }
}

SearchBank::SearchBank(int threads) : workers_(new Workers(threads > 0 ? threads : default_threads())) {
  for (int i = 0; i < NUM_SEARCHERS; i++)
    searchers_.emplace_back(i, workers_.get());
}

SearchBank::~SearchBank() = default;

void SearchBank::submit(const SearchJob& job, uint64_t job_tag) {
  queue_.push_back({job, job_tag});
}

void SearchBank::submit_to(int searcher, const SearchJob& job, uint64_t first_tag) {
  searchers_[searcher & 3].start(job, first_tag);
}

// Jobs that wait for a searcher start at the block they are dispatched in,
// which is model timing only and not the RTL's cycle timing.
void SearchBank::dispatch(uint64_t first_tag, uint64_t end_tag) {
  for (auto& s : searchers_) {
    if (queue_.empty() || queue_.front().second >= end_tag)
      return;
    if (!s.busy()) {
      s.start(queue_.front().first, std::max(queue_.front().second + 70, first_tag));
      queue_.pop_front();
    }
  }
}

void SearchBank::feed(const uint16_t* words, uint64_t first_tag, int count) {
  dispatch(first_tag, first_tag + uint64_t(count));
  for (auto& s : searchers_) {
    if (!s.busy() || s.done())
      continue;
    s.feed(words, first_tag, count);
    if (s.done())
      results_.push_back(s.result());
  }
}

bool SearchBank::pop(SearchResult& result) {
  if (results_.empty())
    return false;
  result = results_.front();
  results_.pop_front();
  searchers_[result.searcher].release();
  return true;
}

bool SearchBank::pop_ready(SearchResult& result, uint64_t now) {
  for (auto it = results_.begin(); it != results_.end(); ++it) {
    if (it->ready_tag <= now) {
      result = *it;
      results_.erase(it);
      searchers_[result.searcher].release();
      return true;
    }
  }
  return false;
}

int SearchBank::busy() const {
  int n = int(queue_.size());
  for (auto& s : searchers_)
    n += s.busy();
  return n;
}

}  // namespace adm
