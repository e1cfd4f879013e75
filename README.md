# kaifeng-tfm

kaifeng-tfm is the total-focusing-method delay generator of a 64-channel
phased-array flaw detector. For every pixel of a programmed grid and every
element of a wedge-coupled array, it finds the point on the wedge-to-part
interface where Snell's law holds, by bisection over a 256-sample interface
profile, and writes the two-leg travel time as a 16-bit delay in sample
periods. The block is built in sky130hd at 100 MHz: a top level `tfm` with
four instances of the hardened lane `tfm_lane`, four profile SRAMs and two
tile SRAMs.

STATUS_PLACEHOLDER
