read_liberty -lib @LIBERTY@
read_slang -D FORMAL @FROZEN@ @CASES@ --top vsq
hierarchy -top vsq
proc
flatten
chformal -lower
dffunmap
splitnets -driver
expose -evert-dff t:$dff
expose -evert t:ICGx1_ASAP7_75t_L t:fakeregfile_64x64
opt_clean
select -assert-none t:$dff t:$dlatch t:$mem_v2 t:ICGx1_ASAP7_75t_L t:fakeregfile_64x64
rename vsq frozen
design -stash frozen

read_liberty -lib @LIBERTY@
read_slang -D FORMAL @PATCHED@ @CASES@ --top vsq
hierarchy -top vsq
proc
flatten
chformal -lower
dffunmap
splitnets -driver
expose -evert-dff t:$dff
expose -evert t:ICGx1_ASAP7_75t_L t:fakeregfile_64x64
opt_clean
select -assert-none t:$dff t:$dlatch t:$mem_v2 t:ICGx1_ASAP7_75t_L t:fakeregfile_64x64
rename vsq patched
design -stash patched

design -copy-from frozen -as frozen frozen
design -copy-from patched -as patched patched
miter -equiv -flatten -make_assert -make_outcmp frozen patched miter
hierarchy -top miter
opt -full
opt_merge -share_all
opt_clean
check -assert
sat -prove-asserts -set-assumes -show-outputs miter
