/^ *fakeram_256x64 /,/;/d
