# Stage 5 inverted in the busy term of a level-0 engine
74s/busy = busy | (|valid_pipe\[s\]);/busy = busy | ((LEVEL_ZERO \&\& s == 5) ? ~(|valid_pipe[s]) : (|valid_pipe[s]));/
