// Small fixed pool of worker threads
#pragma once

#include <condition_variable>
#include <functional>
#include <mutex>
#include <thread>
#include <vector>

namespace adm {

class Workers {
 public:
  explicit Workers(int threads);
  ~Workers();
  Workers(const Workers&) = delete;
  Workers& operator=(const Workers&) = delete;

  int size() const { return int(pool_.size()) + 1; }

  // runs job(i) for i in [0, count), returns when all are done
  void parallel_for(int count, const std::function<void(int)>& job);

 private:
  void loop();

  std::vector<std::thread> pool_;
  std::mutex mutex_;
  std::condition_variable start_cv_, done_cv_;
  const std::function<void(int)>* job_ = nullptr;
  int count_ = 0, next_ = 0, busy_ = 0;
  unsigned generation_ = 0;
  bool quit_ = false;
};

int default_threads();

}  // namespace adm
