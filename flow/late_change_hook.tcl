# Hook for the frozen stage scripts that the late change runs: its own thread count
set_thread_count $::env(PNR_ECO_THREADS)
