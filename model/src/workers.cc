// Worker pool
#include "workers.h"

#include <cstdlib>

namespace adm {

// The machine is shared, so the model never takes more than six threads
// unless ADM_THREADS says otherwise.
int default_threads() {
  if (const char* env = std::getenv("ADM_THREADS")) {
    int n = std::atoi(env);
    if (n >= 1)
      return n;
  }
  unsigned hw = std::thread::hardware_concurrency();
  int n = hw ? int(hw) : 1;
  return n < 6 ? n : 6;
}

Workers::Workers(int threads) {
  for (int i = 1; i < threads; i++)
    pool_.emplace_back([this] { loop(); });
}

Workers::~Workers() {
  {
    std::lock_guard<std::mutex> lock(mutex_);
    quit_ = true;
  }
  start_cv_.notify_all();
  for (auto& t : pool_)
    t.join();
}

void Workers::parallel_for(int count, const std::function<void(int)>& job) {
  if (pool_.empty() || count <= 1) {
    for (int i = 0; i < count; i++)
      job(i);
    return;
  }
  std::unique_lock<std::mutex> lock(mutex_);
  job_ = &job;
  count_ = count;
  next_ = 0;
  busy_ = 0;
  generation_++;
  start_cv_.notify_all();

  // the caller works too
  while (next_ < count_) {
    int i = next_++;
    busy_++;
    lock.unlock();
    job(i);
    lock.lock();
    busy_--;
  }
  done_cv_.wait(lock, [this] { return next_ >= count_ && busy_ == 0; });
  job_ = nullptr;
}

void Workers::loop() {
  unsigned seen = 0;
  std::unique_lock<std::mutex> lock(mutex_);
  for (;;) {
    start_cv_.wait(lock, [&] { return quit_ || (generation_ != seen && job_); });
    if (quit_)
      return;
    seen = generation_;
    while (job_ && next_ < count_) {
      int i = next_++;
      busy_++;
      const auto* job = job_;
      lock.unlock();
      (*job)(i);
      lock.lock();
      busy_--;
    }
    done_cv_.notify_all();
  }
}

}  // namespace adm
