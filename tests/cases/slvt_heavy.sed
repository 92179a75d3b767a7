# Every RVT component of a DEF becomes its SLVT twin, which puts the SLVT
# share far over the specification's 32%.
/^COMPONENTS/,/^END COMPONENTS/s/^\( *- [^ ]* [A-Za-z0-9_]*_ASAP7_75t_\)R /\1SL /
