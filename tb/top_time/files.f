-f tb/top/files.f
