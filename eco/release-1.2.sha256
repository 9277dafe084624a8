# Release 1.2's built files, from run 31 (design commit eee94a7), written by flow/release_files.py --write
# The GDS sums leave out the write times of the library and its cells
bd4daa8098749fd38e37597d2025dd16d9e3e7440b25d09a0c1d558523b1d8ff  build/dcmp_slice/7_final.gds
7cd6e207ab24849056a70da91118bb6890dd9adad98404972a8e65c8f47ea15e  build/dcmp_slice/views/dcmp_slice.lef
1adadf93ad21aa403c844b84700fd65713f3a5947822851eedbcc36f0b5e9267  build/dcmp_slice/views/dcmp_slice_slow.lib
fa61f8b22fabb9527d5939acf5e9a0395266bb0736b0d2ee53d886a07bc6f300  build/dcmp_slice/views/dcmp_slice_typ.lib
5698bd8e9ce279336692bf1e480355ffbe0800ab576484e57a1797865e766fd6  build/dcmp_slice/views/dcmp_slice_fast.lib
e9135eaee955f051a210952ca04b7832cdb3e53ff954700e7f3cd0a52ea4f8a4  build/dcmp_top/7_final.odb
