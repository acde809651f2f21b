// Acquisition searchers, bit for bit
#pragma once

#include <cstdint>
#include <deque>
#include <memory>
#include <vector>

#include "codes.h"
#include "formats.h"

namespace adm {

class Workers;

constexpr int SNAPSHOT_SAMPLES = 40000;

struct SearchJob {
  int channel = 0;
  int band = 0;
  bool weak = false;
  CodeDesc code;              // masks, states, lengths, combine and interleave
  uint32_t code_len = 1023;   // N
  uint32_t code_freq = 0;     // g
  uint32_t carrier_centre = 0;
  uint32_t bin_step = 0;
  uint32_t bin_pairs = 1;     // P
  uint32_t dwells = 1;        // D
  uint32_t threshold = 0;
};

struct SearchResult {
  int channel = 0;
  bool found = false;
  int searcher = 0;
  uint64_t tag = 0;
  uint32_t code_phase = 0;
  uint32_t carrier = 0;
  int bin = 0;
  uint32_t peak = 0;
  uint32_t noise = 0;
  uint64_t ready_tag = 0;     // model time at which the result is offered
};

// fixed per-band ratio of half-chip rate to carrier, x 2^24
uint32_t search_k_band(int band);
uint32_t search_spacing(uint32_t code_len);  // Δ in samples
// local code of one period as half-chip replica values, 2N entries
std::vector<int8_t> search_replica(const CodeDesc& code, uint32_t code_len);

// 9-bit presums of one bin, 2N each of I and Q
void search_presums(const uint8_t* codes, uint32_t word, uint32_t code_freq, uint32_t n2,
                    int16_t* pre_i, int16_t* pre_q);

// Circular correlation of the presums with the replica. The direct form is
// the reference; the FFT form rounds to integers and falls back to the direct
// form if any result is not within 0.25 of one.
struct SearchCorrelator {
  explicit SearchCorrelator(const std::vector<int8_t>& replica);
  void direct(const int16_t* pre_i, const int16_t* pre_q, int32_t* r_i, int32_t* r_q) const;
  void fast(const int16_t* pre_i, const int16_t* pre_q, int32_t* r_i, int32_t* r_q) const;

  std::vector<int8_t> replica;
  uint32_t n2 = 0, size = 0;
  std::vector<double> twiddle_re, twiddle_im;
  std::vector<double> doubled_re, doubled_im;   // transform of the doubled replica
};

// metric of one snapshot for one bin, 2N values
void search_metric(const uint8_t* codes, uint32_t word, uint32_t code_freq,
                   const SearchCorrelator& correlator, uint32_t* metric);

class Searcher {
 public:
  explicit Searcher(int index = 0, Workers* workers = nullptr);

  // first_tag is the tag of the job's first snapshot
  void start(const SearchJob& job, uint64_t first_tag);
  bool busy() const { return busy_; }
  bool done() const { return done_; }
  const SearchResult& result() const { return result_; }
  void release() { busy_ = done_ = false; }

  // samples are whole sample words; the job's band is taken from them
  void feed(const uint16_t* words, uint64_t first_tag, int count);
  uint64_t next_snapshot() const { return snapshot_tag_; }

 private:
  void snapshot_complete();
  void finish_pair(uint32_t q);
  uint32_t bin_offset(uint32_t q) const;

  int index_;
  Workers* workers_;
  SearchJob job_;
  bool busy_ = false, done_ = false;
  uint32_t n2_ = 0;           // 2N
  uint32_t spacing_ = 0;
  uint64_t first_tag_ = 0;
  uint64_t snapshot_tag_ = 0;
  uint32_t snapshot_fill_ = 0;
  uint32_t pair_ = 0, dwell_ = 0;
  std::vector<uint8_t> snapshot_;
  std::unique_ptr<SearchCorrelator> correlator_;
  std::vector<uint32_t> cells_[2];     // A of upper and lower bin, by k_ref
  std::vector<uint32_t> final_[2];     // V, 25 bits
  std::vector<uint32_t> order_[2];     // k_ref in the order V was formed
  bool have_best_ = false;
  SearchResult best_;
  SearchResult pair_last_;
  SearchResult result_;
};

// four searchers behind one queue; a job goes to the lowest free searcher
class SearchBank {
 public:
  explicit SearchBank(int threads = 0);
  ~SearchBank();

  // job taken at sample job_tag; its first snapshot starts after the longest
  // setup of 140 cycles, 70 samples later
  void submit(const SearchJob& job, uint64_t job_tag);
  // open-loop form: given searcher and first snapshot tag
  void submit_to(int searcher, const SearchJob& job, uint64_t first_tag);
  void feed(const uint16_t* words, uint64_t first_tag, int count);
  bool pop(SearchResult& result);
  // the oldest result whose model time has come by sample count now
  bool pop_ready(SearchResult& result, uint64_t now);
  // searchers holding a job or a result, and jobs waiting for one
  int busy() const;

 private:
  void dispatch(uint64_t first_tag, uint64_t end_tag);

  std::unique_ptr<Workers> workers_;
  std::vector<Searcher> searchers_;
  std::deque<std::pair<SearchJob, uint64_t>> queue_;
  std::deque<SearchResult> results_;
};

}  // namespace adm
