#!/usr/bin/env python3
# Bad input for the own DRC: the top's GDS with one Metal1 rectangle just outside the west edge
# of a memory's bitcell matrix, 0.1 um from the matrix's own Metal1. M1.b asks for 0.18 um, so the
# check must keep an M1.b marker there.

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.cell("sigchk_top")
dbu = layout.dbu
metal1 = layout.find_layer(8, 0)

# The first memory of the top and the bitcell matrix at its west edge
memory = next(inst for inst in top.each_inst()
              if layout.cell(inst.cell_index).name.startswith("RM_IHPSG13_1P_512x16"))
cell = layout.cell(memory.cell_index)
matrices = [inst for inst in cell.each_inst() if layout.cell(inst.cell_index).name.startswith("RM_IHPSG13_1P_MATRIX_")]
place = min(matrices, key=lambda inst: layout.cell(inst.cell_index).bbox().transformed(inst.cplx_trans).left)
matrix_cell = layout.cell(place.cell_index)
trans = memory.cplx_trans * place.cplx_trans
edge = matrix_cell.bbox().transformed(trans)
if edge.left != cell.bbox().transformed(memory.cplx_trans).left:
    sys.exit("the matrix does not reach the memory's west edge")

# The matrix's own Metal1 nearest that edge, away from its corners
probe = db.Box(edge.left, edge.bottom + int(5 / dbu), edge.left + int(0.5 / dbu), edge.top - int(5 / dbu))
local = probe.transformed(trans.inverted())
matrix = (db.Region(matrix_cell.begin_shapes_rec_touching(metal1, local)) & db.Region(local)).transformed(trans)
shape = min((p.bbox() for p in matrix.each()), key=lambda b: (b.left, b.bottom))
if shape.left - edge.left > int(0.09 / dbu):
    sys.exit(f"no Metal1 of the matrix at the memory's west edge (nearest {shape.left * dbu:.3f} um)")

gap = int(0.1 / dbu)
rect = db.Box(shape.left - gap - int(0.5 / dbu), shape.bottom, shape.left - gap, shape.top)
if rect.right >= edge.left:
    sys.exit("the rectangle would not lie outside the memory")
top.shapes(metal1).insert(rect)
print(f"Metal1 {rect.to_dtype(dbu)} beside matrix Metal1 {shape.to_dtype(dbu)}, "
      f"{(shape.left - rect.right) * dbu:.3f} um apart")
layout.write(target)
